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
  save_image -width 760 \
    -display_option {Layers/* false} \
    -display_option {Layers/M6 true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Blockages false} \
    -display_option {Blockages/Placement false} \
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

# Static drop, fed over the M6 straps, at the timer's default activity
report_power > $reports/power.rpt
set drops {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/$net.voltage.csv
  set voltages {}
  set file [open $reports/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lappend voltages [lindex [split $line ,] end]
  }
  close $file
  set supply [expr {$net eq "VDD" ? [tcl::mathfunc::max {*}$voltages] : 0.0}]
  set worst [expr {$net eq "VDD" ? $supply - [tcl::mathfunc::min {*}$voltages] : [tcl::mathfunc::max {*}$voltages]}]
  lappend drops $net $worst
}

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
foreach {net drop} $drops {
  puts $summary [format "ir_drop_%s_mv %.2f" [string tolower $net] [expr {$drop * 1000}]]
}
close $summary
report_design_area

# Checks
# An unconstrained endpoint, a misplaced SRAM or a cell off the supply fails
# the stage, after the reports above are written.
set failures {}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt]} {
  lappend failures "timing setup (check_setup.rpt)"
}

set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "[$inst getName] is [$inst getPlacementStatus] [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

if {[llength $failures]} {
  error "layout checks failed: [join $failures {; }]"
}
puts "layout checks: timing setup, SRAM placement, supply pins, grid and placement are clean"
