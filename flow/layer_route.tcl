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
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_args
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

# Decap
# It goes in ahead of the detailed route, since its M1 shapes can come too
# close to the router's pin access when it is placed after. The pin channels
# stay clear, and so does the room that the profile-3 ECO places its cells
# in around the quantizer's step registers.
source [file join [file dirname [info script]] eco_settings.tcl]
set die [[ord::get_db_block] getCoreArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { microns $value }]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set keepouts [list \
  [list $die_x0 $die_y0 [expr {$die_x0 + $decap_edge_clearance}] $die_y1] \
  [list [expr {$die_x1 - $decap_edge_clearance}] $die_y0 $die_x1 $die_y1]]
set eco_box {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $eco_anchor [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  if {![llength $eco_box]} {
    set eco_box [list $x $y $x $y]
  }
  lassign $eco_box x0 y0 x1 y1
  set eco_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
if {![llength $eco_box]} {
  error "no ECO anchor registers ($eco_anchor)"
}
lassign $eco_box x0 y0 x1 y1
lappend keepouts [list [expr {$x0 - $eco_max_displacement}] [expr {$y0 - $eco_max_displacement}] \
  [expr {$x1 + $eco_max_displacement}] [expr {$y1 + $eco_max_displacement}]]
place_decap [expr {$decap_target * 1000}] {} $keepouts $reports/decap.txt

# Fill
# The plain fillers go in with the decap. The post-route repair lays fill
# on a copy of the design from the spacer cells that it finds placed, and
# with the decap alone it found no cell for gaps of one site or of the
# other flavours, and gave up its hold round.
filler_placement $fill_cells
check_placement -verbose
global_connect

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
