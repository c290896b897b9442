# demap_top placed timing, static drop at the assumed bumps, utilization and layout checks
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports

load_stage 5_place
estimate_parasitics -placement

set block [ord::get_db_block]
set die [$block getDieArea]

# Timing at the slow corner
report_tns > $reports/timing_summary.rpt
report_wns >> $reports/timing_summary.rpt
report_worst_slack -max >> $reports/timing_summary.rpt
report_worst_slack -min >> $reports/timing_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Bumps
# A checkerboard of VDD and VSS bumps centred on the die. Each bump feeds
# the M9 straps of its net that pass under its pad: the drop analysis takes
# the pad as its source, and sign-off takes points on those straps.
set bumps {VDD {} VSS {}}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {[microns [$die xMax]] / 2 + ($column - ($bump_columns - 1) / 2.0) * $bump_pitch}]
    set y [expr {[microns [$die yMax]] / 2 + ($row - ($bump_rows - 1) / 2.0) * $bump_pitch}]
    dict lappend bumps [expr {($column + $row) % 2 ? "VSS" : "VDD"}] [list $x $y]
  }
}

set sources [open $reports/power_sources.toml w]
dict for {net places} $bumps {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
  set points {}
  foreach place $places {
    lassign $place x y
    foreach strap [lsort -unique $straps] {
      lassign $strap left right
      set middle [expr {($left + $right) / 2}]
      if {abs($middle - $x) < $bump_size / 2} {
        foreach offset [list [expr {-$bump_size / 3}] 0 [expr {$bump_size / 3}]] {
          lappend points [format {["M9", %.3f, %.3f]} $middle [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "bumps: [llength $places] on $net, [llength $points] points on its M9 straps"
}
close $sources

# Static drop
# M8 and M9 take the extraction rules' resistance, which the platform
# leaves out. Each partition draws the power of its own sign-off run, or
# the estimate in the settings until that run has given one.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_mw / 1000.0}]
  }
}
report_power > $reports/power.rpt

set drops {}
dict for {net places} $bumps {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set file [open $reports/$net.bumps w]
  foreach place $places {
    lassign $place x y
    puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size $volts]
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $reports/$net.bumps -voltage_file $reports/$net.voltage.csv
  set voltages {}
  set file [open $reports/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lappend voltages [lindex [split $line ,] end]
  }
  close $file
  if {$net eq "VDD"} {
    lappend drops $net [expr {$supply_volts - [tcl::mathfunc::min {*}$voltages]}]
  } else {
    lappend drops $net [tcl::mathfunc::max {*}$voltages]
  }
}

# Utilization
# Standard cells without taps, over the spine's rows.
set cell_area 0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  if {[regexp {^SDF} [$master getName]]} {
    incr flops
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

set summary [open $reports/summary.txt w]
puts $summary [format "die_um %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "spine_um %.2f" $spine_height]
puts $summary [format "row_area_um2 %.1f" $row_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "spine_utilization %.3f" [expr {$cell_area / $row_area}]]
puts $summary "cells $cells"
puts $summary "scan_flops $flops"
puts $summary [format "wns_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold_ns %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]
foreach {net drop} $drops {
  puts $summary [format "ir_drop_%s_mv %.2f (%.2f%%)" [string tolower $net] [expr {$drop * 1000}] \
    [expr {100 * $drop / $supply_volts}]]
}
close $summary
report_design_area

# Checks
# An unconstrained endpoint, a cell off the supply, a broken grid, a drop
# over the top's share or an illegal placement fails the stage, after the
# reports above are written.
set failures {}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt]} {
  lappend failures "timing setup (check_setup.rpt)"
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
foreach {net drop} $drops {
  if {100 * $drop / $supply_volts > $ir_budget_pct} {
    lappend failures [format "static drop on %s %.2f%% over %.1f%%" $net [expr {100 * $drop / $supply_volts}] $ir_budget_pct]
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

if {[llength $failures]} {
  error "layout checks failed: [join $failures {; }]"
}
puts "layout checks: timing setup, supply pins, grid, static drop and placement are clean"
