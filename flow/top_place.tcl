# demap_top placement of the spine with ideal clocks
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

load_stage 4_scan_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# Repair settings of the router
if {[info exists ::env(PRE_REPAIR_TCL)]} {
  source $::env(PRE_REPAIR_TCL)
}
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Global placement
global_placement -timing_driven -skip_initial_place -density $place_density

# Buses across the spine
# Counted before repair splits the nets. Each cut is a vertical line through
# a channel or through the middle of a partition column, and a net crosses
# it when its pins lie on both sides. The egress merge's nets (its own cells
# or a partition's egress pins) are meant for the free M6 bands over the
# rows, and the rest stay in the spine.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -unique -integer -index 0 $columns]
set cuts {}
foreach column $columns next [lrange $columns 1 end] {
  lassign $column left right
  lappend cuts [expr {($left + $right) / 2}]
  if {$next ne ""} {
    lappend cuts [expr {($right + [lindex $next 0]) / 2}]
  }
}

# Nets on partition pins are grouped by the pin's bus, others by the unit
# of a cell they touch.
set pin_groups {ew_* egress bs_* broadcast wq_* weight cfg_* config scan_* test test_mode test rst_n reset}
set unit_groups {u_egress egress u_bcast broadcast u_wl_steer weight u_cfg config u_regs registers u_apb registers}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set group ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_master} {
      set pin [[$iterm getMTerm] getName]
      set group status
      foreach {pattern name} $pin_groups {
        if {[string match $pattern $pin]} {
          set group $name
          break
        }
      }
    } elseif {$group eq "" && [regexp {^\\?(u_[a-z_]+)\.} [$inst getName] -> unit] && [dict exists $unit_groups $unit]} {
      set group [dict get $unit_groups $unit]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
    }
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {$group eq "" ? "local" : $group}]]
  }
}

set groups [lsort -unique [lmap span $spans { lindex $span 2 }]]
set report [open $reports/spine_cuts.rpt w]
puts $report [format "%-8s %6s %6s  %s" cut_x_um spine egress [join $groups " "]]
foreach cut $cuts {
  set counts [dict create]
  foreach group $groups {
    dict set counts $group 0
  }
  foreach span $spans {
    lassign $span low high group
    if {$low < $cut && $cut < $high} {
      dict incr counts $group
    }
  }
  set egress [dict get $counts egress]
  set spine [expr {[tcl::mathop::+ {*}[dict values $counts]] - $egress}]
  puts $report [format "%-8.1f %6d %6d  %s" [microns $cut] $spine $egress [join [dict values $counts] " "]]
}
close $report
puts [exec cat $reports/spine_cuts.rpt]

# Port buffers
# Every port that switches gets a buffer of its own, also where it meets a
# partition pin or a gate straight away (the reset clamps on the ready
# outputs, for one). The test controls under case analysis get theirs from
# the repair below.
buffer_ports -inputs -outputs

# Electrical repair
# Case analysis on the test controls hides their fanout from repair, so it
# is lifted while repair runs and scan_en gets its buffer tree.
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

# Held port buffers
# Timing repair can fold a port buffer into the gate behind it (paddr[0] and
# paddr[1] met an AOI straight from the pin in one trial), so once sized for
# their loads the port buffers are kept.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set_dont_touch $cell
    }
  }
}

# Revision ties
# Placement puts each bit's used tie cell by its load. The tie of the other
# value goes beside it, so that a metal revision moves the bit on M1 and M2.
set block [ord::get_db_block]
set revision_ties 0
foreach low [$block getInsts] {
  if {![regexp {^(u_regs\.g_revision\\?\[[0-9]+\\?\]\.u_tie)\.u_low$} [$low getName] -> prefix]} {
    continue
  }
  set high [$block findInst $prefix.u_high]
  lassign [$low getLocation] x y
  $high setOrient [$low getOrient]
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  $high setPlacementStatus PLACED
  incr revision_ties
}
if {$revision_ties != 8} {
  error "found $revision_ties revision ties, expected 8"
}

# Legal placement
join_bay_group
detailed_placement
improve_placement

# Revision ties in their load's row
# A grade can stand each pair on the free sites next to the cell that reads
# it, the tie in use nearest, so that a metal revision swaps that input on
# M1 and M2 alone. The load and both ties are then fixed, so that later
# legalization places around them, and the load is kept from repair.
if {[info exists revision_ties_by_load] && $revision_ties_by_load} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set taken [lmap inst [$block getInsts] {
    if {![$inst isFixed]} continue
    $inst getBBox
  }]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend taken [$blockage getBBox]
    }
  }
  # Every pair's load keeps its place, so no pair may cover another's load.
  foreach tie [$block getInsts] {
    if {![regexp {^u_regs\.g_revision\\?\[[0-9]+\\?\]\.u_tie\.u_(low|high)$} [$tie getName]]} {
      continue
    }
    foreach output [$tie getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend taken [[$iterm getInst] getBBox]
        }
      }
    }
  }
  set taken [lmap box $taken { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  foreach low [$block getInsts] {
    if {![regexp {^(u_regs\.g_revision\\?\[[0-9]+\\?\]\.u_tie)\.u_low$} [$low getName] -> prefix]} {
      continue
    }
    set high [$block findInst $prefix.u_high]
    set loads {}
    set used ""
    foreach tie [list $low $high] {
      foreach output [$tie getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
            set used $tie
          }
        }
      }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1} {
      error "$prefix: [llength $loads] cells read the revision ties, expected one"
    }
    set load [lindex $loads 0]
    set other [expr {$used eq $low ? $high : $low}]
    set box [$load getBBox]
    set row ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      error "$prefix: load [$load getName] stands on no row"
    }
    set row_box [$row getBBox]
    set width [expr {[[$used getMaster] getWidth] + [[$other getMaster] getWidth]}]

    # Sites right of the load first, then left, then a site further out
    set spot ""
    for {set step 0} {$spot eq "" && $step * $site_width <= [$row_box dx]} {incr step} {
      foreach x [list [expr {[$box xMax] + $step * $site_width}] [expr {[$box xMin] - $width - $step * $site_width}]] {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach taken_box $taken {
          lassign $taken_box x_low y_low x_high y_high
          if {$x < $x_high && $x + $width > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
            set free 0
            break
          }
        }
        if {$free} {
          set spot $x
          break
        }
      }
    }
    if {$spot eq ""} {
      error "$prefix: no free sites for the ties in the row of [$load getName]"
    }

    set x $spot
    foreach tie [expr {$spot >= [$box xMax] ? [list $used $other] : [list $other $used]}] {
      $tie setOrient [$row getOrient]
      $tie setLocation $x [$row_box yMin]
      $tie setPlacementStatus FIRM
      incr x [[$tie getMaster] getWidth]
    }
    $load setPlacementStatus FIRM
    $load setDoNotTouch 1
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $spot [$box yMin] $x [$box yMax]]
    puts [format "%s: ties at %.3f um in %s, beside %s (%s)" $prefix [microns $spot] [$row getName] \
      [$load getName] [[$load getMaster] getName]]
  }
  detailed_placement
}
check_placement -verbose

global_connect
save_stage 5_place
write_verilog $::env(RESULTS_DIR)/5_place.v
