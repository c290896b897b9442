# demap_top, 1.2 GHz grade: input hold left to the repair on extracted wires
#
# Hold repair on the placed tree and on the global routes puts its buffers
# where the most ends share a net, and they stay when the routed tree no
# longer needs them. For eg_ready that was the trunk from the port to the port
# register's load select: three buffers, 142 ps at SS in the grade's trial,
# left the port register 72 ps short of setup, while only a few flags of that
# register needed hold. The west inputs, with 253 ps inside, carried two to
# four a bit, and their hold then stood 25 ps above its margin. So the hold
# buffers in the first levels behind each data input come out after the
# global route's repair, and the repair after the detailed route, which
# reads the extracted wires, adds what hold still needs.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

set reports $::env(REPORTS_DIR)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/7_global_route.odb
set ::clock_tree_built 1
read_constraints
tighten_input_hold
set block [ord::get_db_block]

# Hold buffers behind the data inputs
set inputs [get_ports [concat $pins_west $pins_east] -filter "direction == input"]
set removed {}
foreach port $inputs {
  set nets [list [$block findNet [get_full_name $port]]]
  for {set level 0} {$level <= $port_hold_levels && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        if {[string match hold* [$inst getName]]} {
          lappend removed [$inst getName]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
}
set removed [lsort -unique $removed]

# The resizer keeps the buffer next to a port, so any that it leaves are
# bypassed here: their loads move onto their input net.
proc bypass_buffer {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    # The port's own input buffer is dont_touch, which also bars moving its pin.
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

global_route -start_incremental
if {[llength $removed]} {
  remove_buffers $removed
}
set bypassed 0
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    bypass_buffer $inst
    incr bypassed
  }
}
join_bay_group
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_port_hold.rpt

estimate_parasitics -global_routing
set summary [open $reports/port_hold.txt w]
puts $summary "hold buffers removed behind [llength $inputs] data inputs: [llength $removed], $bypassed of them next to a port"
foreach corner {slow fast} {
  puts $summary [format "%s setup_ns %.3f hold_ns %.3f tns_ns %.3f" $corner \
    [expr {[sta::worst_slack -max -corner $corner] / 1000.0}] \
    [expr {[sta::worst_slack -min -corner $corner] / 1000.0}] \
    [expr {[sta::total_negative_slack -max -corner $corner] / 1000.0}]]
}
close $summary

save_stage 7_global_route
