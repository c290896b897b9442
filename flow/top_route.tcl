# demap_top routing: global route with repair, then detailed route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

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
tighten_input_hold

# Repair settings of the router
if {[info exists ::env(PRE_REPAIR_TCL)]} {
  source $::env(PRE_REPAIR_TCL)
}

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

# Routes globally with the given options and tells whether every gcell
# stays within capacity. The router writes its report only where one is
# over, but keeps the markers of earlier routes unless they are cleared.
proc routed_clean {report args} {
  file delete -force $report
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route {*}$args -congestion_report_file $report -verbose
  expr {![file exists $report]}
}

if {$step eq "global"} {
  # Global route
  # Over the partitions only M6 on their free bands and M7 are open, so
  # the buses that leave the spine take those bands.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Words between two stations left their band for any open horizontal
  # layer nearby, the spine's M4 or the strips along the die's north and
  # south edges, which cost fewer vias than the band. So the three inner
  # channels are closed to vertical wires beside the partitions, outside
  # the stations, and the edge strips beside the partition rows to M2, M4
  # and M6. The gap before the bay stays open.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  set rows_bottom [$die yMax]
  set rows_top [$die yMin]
  set rows_east [$die xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      if {[$box yMin] < $middle} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
      } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
      }
      set rows_bottom [expr {min($rows_bottom, [$box yMin])}]
      set rows_top [expr {max($rows_top, [$box yMax])}]
      set rows_east [expr {max($rows_east, [$box xMax])}]
    }
  }
  foreach {low high} [list [$die yMin] $rows_bottom $rows_top [$die yMax]] {
    foreach layer {M2 M4 M6} {
      set_global_routing_region_adjustment [list [microns [$die xMin]] [microns $low] [microns $rows_east] [microns $high]] \
        -layer $layer -adjustment 1.0
    }
  }
  set stations [repeater_stations]
  foreach channel [lsort -unique [lmap station $stations { dict get $station channel }]] {
    if {$channel == 4} {
      continue
    }
    set boxes {}
    foreach station $stations {
      if {[dict get $station channel] == $channel} {
        lappend boxes [list [dict get $station y_low] [dict get $station y_high]]
        set left [dict get $station x_low]
        set right [dict get $station x_high]
      }
    }
    lappend boxes [list $spine_bottom $spine_top] [list [$die yMax] [$die yMax]]
    set bottom [$die yMin]
    foreach box [lsort -integer -index 0 $boxes] {
      lassign $box low high
      if {$low > $bottom} {
        foreach layer {M3 M5 M7} {
          set_global_routing_region_adjustment [list [microns $left] [microns $bottom] [microns $right] [microns $low]] \
            -layer $layer -adjustment 1.0
        }
      }
      set bottom $high
    }
  }

  foreach old [glob -nocomplain $reports/congestion*.rpt $reports/global_route_round*.txt] {
    file delete $old
  }
  global_route -congestion_report_file $reports/congestion.rpt -verbose

  # Repair on global routes
  # Each round repairs on the present routes and updates them. An update
  # can detour nets and cost slack again, so rounds go on until both
  # corners meet or the limit is reached.
  set round 0
  set clean 1
  while {1} {
    estimate_parasitics -global_routing
    report_corners $reports/global_route_round$round.txt
    set met [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0}]
    if {$round == $route_repair_rounds || ($round > 0 && $met)} {
      break
    }
    incr round
    global_route -start_incremental
    if {$round == 1} {
      with_test_controls_free {
        repair_design
      }
    }
    repair_timing -setup
    with_test_controls_free {
      repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_args
    }
    join_bay_group
    detailed_placement
    check_placement -verbose
    set clean [routed_clean $reports/congestion_round$round.rpt -end_incremental]
  }

  # Full route where the last update overflows
  # An update leaves a few gcells over capacity more often than a full
  # route of the same netlist does, weighed by slack or, failing that, by
  # length alone. The guides then come from the first of these that leaves
  # none, and a route that leaves any gcell over capacity stops the stage.
  if {!$clean && ![routed_clean $reports/congestion_full.rpt]} {
    if {![routed_clean $reports/congestion_length.rpt -critical_nets_percentage 0]} {
      error "global route overflows (congestion_length.rpt)"
    }
  }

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
# close to the router's pin access when it is placed after. Only the spine
# and the egress bay take it: the channels, the gap before the bay and the
# station rows stay clear, and so do the strips along the pin edges.
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }] \
  core_x0 core_y0 core_x1 core_y1
set spine_y0 $core_y0
set spine_y1 $core_y1
set columns_x1 $core_x0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$centre < ($core_y0 + $core_y1) / 2} {
    set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
  }
  set columns_x1 [expr {max($columns_x1, [microns [$box xMax]])}]
}
set bay [lindex [[$block findRegion egress_bay] getBoundaries] 0]
set areas [list \
  [list $core_x0 $spine_y0 $columns_x1 $spine_y1] \
  [list [microns [$bay xMin]] $core_y0 $core_x1 $core_y1]]
set keepouts [list \
  [list $core_x0 $core_y0 [expr {$core_x0 + $decap_edge_clearance}] $core_y1] \
  [list [expr {$core_x1 - $decap_edge_clearance}] $core_y0 $core_x1 $core_y1]]
foreach box [[$block findRegion repeater_stations] getBoundaries] {
  lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}
place_decap [expr {$decap_target * 1000}] $areas $keepouts $reports/decap.txt

# Fill
# The plain fillers go in with the decap. The post-route repair lays fill
# on a copy of the design from the spacer cells that it finds placed, and
# with the decap alone it finds no cell for gaps of one site or of the
# other flavours.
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
# The router's own post-route repair comes from a hook. It routes what it
# changes, and those routes must leave no violation either.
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

# The stage is saved ahead of extraction, which drops the router's patches.
global_connect
save_stage 8_route
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_corners $reports/route.txt
