# demap_layer placed timing, utilization and picture
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports

# Picture
# Only the open tool draws, and it reads the layout as DEF.
if {[info exists ::env(IMAGE_FILE)]} {
  read_physical
  read_def $::env(RESULTS_DIR)/5_place.def
  save_image -width 1400 \
    -display_option {Layers/* false} \
    -display_option {Layers/M6 true} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
  exit
}

load_stage 5_place
estimate_parasitics -placement

# Timing at the slow corner
report_tns > $reports/timing_summary.rpt
report_wns >> $reports/timing_summary.rpt
report_worst_slack -max >> $reports/timing_summary.rpt
report_worst_slack -min >> $reports/timing_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Utilization
# Standard cells without taps, plus the SRAMs, over the core.
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ne $tap_master} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^SDF} [$master getName]]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open $reports/summary.txt w]
puts $summary [format "die_um %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "core_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary "cells $cells"
puts $summary "scan_flops $flops"
puts $summary [format "wns_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold_ns %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]
close $summary
report_design_area
