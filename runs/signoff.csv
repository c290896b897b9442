name,figure,value
demap_layer,bench_llr_per_kcycle,1000
demap_layer,cell_area_um2,4269.53
demap_layer,core_area_um2,12965.7
demap_layer,die_area_um2,13504.1
demap_layer,excepted_endpoints,0
demap_layer,exceptions,4
demap_layer,hold_slack_ns,0.007862
demap_layer,period_ns,1
demap_layer,power_mw,17.1727
demap_layer,setup_slack_ns,0.02817
demap_layer,synth_cells,24753
demap_layer,timed_endpoints,24008
demap_layer,wire_length_um,150013
demap_layer-eco,bench_llr_per_kcycle,1000
demap_layer-eco,cell_area_um2,4274.56
demap_layer-eco,core_area_um2,12965.7
demap_layer-eco,die_area_um2,13504.1
demap_layer-eco,eco_cells_added_or_moved,135
demap_layer-eco,excepted_endpoints,0
demap_layer-eco,exceptions,4
demap_layer-eco,hold_slack_ns,0.007862
demap_layer-eco,period_ns,1
demap_layer-eco,power_mw,17.1826
demap_layer-eco,setup_slack_ns,0.02817
demap_layer-eco,synth_cells,24763
demap_layer-eco,timed_endpoints,24012
demap_layer-eco,wire_length_um,150893
demap_layer-metal,bench_llr_per_kcycle,1000
demap_layer-metal,cell_area_um2,4269.53
demap_layer-metal,core_area_um2,12965.7
demap_layer-metal,die_area_um2,13504.1
demap_layer-metal,excepted_endpoints,0
demap_layer-metal,exceptions,4
demap_layer-metal,hold_slack_ns,0.007862
demap_layer-metal,period_ns,1
demap_layer-metal,power_mw,17.173
demap_layer-metal,setup_slack_ns,0.02817
demap_layer-metal,synth_cells,24734
demap_layer-metal,timed_endpoints,24016
demap_layer-metal,wire_length_um,150433
demap_layer_1g2,bench_llr_per_kcycle,1000
demap_layer_1g2,cell_area_um2,4302.31
demap_layer_1g2,core_area_um2,12965.7
demap_layer_1g2,die_area_um2,13504.1
demap_layer_1g2,excepted_endpoints,0
demap_layer_1g2,exceptions,4
demap_layer_1g2,hold_slack_ns,0.010445
demap_layer_1g2,period_ns,0.833
demap_layer_1g2,power_mw,20.6357
demap_layer_1g2,setup_slack_ns,0.032183
demap_layer_1g2,synth_cells,24835
demap_layer_1g2,timed_endpoints,24008
demap_layer_1g2,wire_length_um,149605
demap_top,bench_llr_per_kcycle,1000
demap_top,cell_area_um2,3655.79
demap_top,core_area_um2,125917
demap_top,die_area_um2,127884
demap_top,excepted_endpoints,10044
demap_top,exceptions,12
demap_top,hold_slack_ns,0.01042
demap_top,max_delays_ns,11
demap_top,period_ns,1
demap_top,power_mw,146.323
demap_top,setup_slack_ns,0.031096
demap_top,synth_cells,13311
demap_top,timed_endpoints,24066
demap_top,wire_length_um,494829
demap_top-eco,bench_llr_per_kcycle,1000
demap_top-eco,cell_area_um2,3655.79
demap_top-eco,core_area_um2,125917
demap_top-eco,die_area_um2,127884
demap_top-eco,excepted_endpoints,10044
demap_top-eco,exceptions,12
demap_top-eco,hold_slack_ns,0.01042
demap_top-eco,max_delays_ns,11
demap_top-eco,period_ns,1
demap_top-eco,power_mw,146.319
demap_top-eco,setup_slack_ns,0.031096
demap_top-eco,synth_cells,13311
demap_top-eco,timed_endpoints,24066
demap_top-eco,wire_length_um,494829
demap_top-metal,bench_llr_per_kcycle,1000
demap_top-metal,cell_area_um2,3655.79
demap_top-metal,core_area_um2,125917
demap_top-metal,die_area_um2,127884
demap_top-metal,excepted_endpoints,10044
demap_top-metal,exceptions,12
demap_top-metal,hold_slack_ns,0.009298
demap_top-metal,max_delays_ns,11
demap_top-metal,period_ns,1
demap_top-metal,power_mw,146.323
demap_top-metal,setup_slack_ns,0.031096
demap_top-metal,synth_cells,13311
demap_top-metal,timed_endpoints,24066
demap_top-metal,wire_length_um,494830
demap_top_1g2,bench_llr_per_kcycle,1000
demap_top_1g2,cell_area_um2,3839.57
demap_top_1g2,core_area_um2,125917
demap_top_1g2,die_area_um2,127884
demap_top_1g2,excepted_endpoints,10054
demap_top_1g2,exceptions,12
demap_top_1g2,hold_slack_ns,0.014198
demap_top_1g2,max_delays_ns,10.833
demap_top_1g2,period_ns,0.833
demap_top_1g2,power_mw,177.165
demap_top_1g2,setup_slack_ns,0.013637
demap_top_1g2,synth_cells,13291
demap_top_1g2,timed_endpoints,24073
demap_top_1g2,wire_length_um,550587
