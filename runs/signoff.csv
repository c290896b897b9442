name,figure,value
demap_layer,bench_llr_per_kcycle,1000
demap_layer,cell_area_um2,4231.89
demap_layer,core_area_um2,12965.7
demap_layer,die_area_um2,13504.1
demap_layer,excepted_endpoints,0
demap_layer,exceptions,4
demap_layer,hold_slack_ns,0.009703
demap_layer,period_ns,1
demap_layer,power_mw,31.8859
demap_layer,setup_slack_ns,0.028264
demap_layer,synth_cells,23855
demap_layer,timed_endpoints,23830
demap_layer,wire_length_um,143178
