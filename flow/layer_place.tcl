# demap_layer placement with ideal clocks
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

load_stage 4_scan_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Global placement
global_placement -timing_driven -skip_initial_place -density $place_density

# Electrical repair
# The test controls are held by case analysis, which hides their fanout from
# repair, so the case is lifted while it runs and scan_en gets its buffer tree.
estimate_parasitics -placement
set held {}
foreach port [get_ports [list $scan_enable_port $test_mode_port]] {
  lappend held $port [sta::pin_case_logic_value [sta::get_port_pin $port]]
  unset_case_analysis $port
}
repair_design
foreach {port value} $held {
  set_case_analysis $value $port
}

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

global_connect
save_stage 5_place
write_verilog $::env(RESULTS_DIR)/5_place.v
