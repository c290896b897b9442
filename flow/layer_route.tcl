# demap_layer routing: global route with repair, then detailed route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

set step $::env(ROUTE_STEP)
set reports $::env(REPORTS_DIR)
file mkdir $reports

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
if {$step eq "global"} {
  read_db $::env(RESULTS_DIR)/6_cts.odb
} else {
  read_db $::env(RESULTS_DIR)/7_global_route.odb
}
set ::clock_tree_built 1
read_constraints

proc with_test_controls_free {script} {
  set held {}
  foreach port [get_ports [list $::scan_enable_port $::test_mode_port]] {
    lappend held $port [sta::pin_case_logic_value [sta::get_port_pin $port]]
    unset_case_analysis $port
  }
  uplevel 1 $script
  foreach {port value} $held {
    set_case_analysis $value $port
  }
}

proc report_corners {file} {
  set summary [open $file w]
  foreach corner {slow fast} {
    puts $summary [format "%s setup_ns %.3f hold_ns %.3f tns_ns %.3f" $corner \
      [expr {[sta::worst_slack -max -corner $corner] / 1000.0}] \
      [expr {[sta::worst_slack -min -corner $corner] / 1000.0}] \
      [expr {[sta::total_negative_slack -max -corner $corner] / 1000.0}]]
  }
  close $summary
}

if {$step eq "global"} {
  # Global route
  # The M6 obstructions over the free bands, laid down with the grid, keep
  # every wire of the partition off them.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  global_route -congestion_report_file $reports/congestion.rpt -verbose

  # Repair on global routes
  estimate_parasitics -global_routing
  report_corners $reports/global_route_before_repair.txt
  global_route -start_incremental
  with_test_controls_free {
    repair_design
  }
  repair_timing -setup
  with_test_controls_free {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt -verbose

  estimate_parasitics -global_routing
  report_corners $reports/global_route.txt
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/global_route_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/global_route_hold.rpt

  save_stage 7_global_route
  exit
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
if {[file size $reports/route_drc.rpt]} {
  error "detailed route left violations (route_drc.rpt)"
}

# Repair on extracted parasitics
# Hold at the fast corner moves by several ps from global route to
# extraction, and input ports whose register sits behind one buffer went
# below zero. The router's post-route repair routes what it changes, and
# those routes must leave no violation either.
if {[info exists ::env(POST_ROUTE_TCL)]} {
  file delete -force $reports/route_drc_repair.rpt
  source $::env(POST_ROUTE_TCL)
  if {[file exists $reports/route_drc_repair.rpt] && [file size $reports/route_drc_repair.rpt]} {
    error "routing after repair left violations (route_drc_repair.rpt)"
  }
}
if {[check_antennas -report_file $reports/antenna.rpt]} {
  error "antenna violations (antenna.rpt)"
}

global_connect
save_stage 8_route
