# Clock insertion delay and skew at the registers, slow and fast corners

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Layout or netlist
set design $::env(DESIGN_FILE)
if {![file exists $design]} {
  error "no design file $design"
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  if {[info exists ::env(TECH_LEF)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
  }
  if {[file extension $design] eq ".def"} {
    read_def $design
  } else {
    read_verilog $design
    link_design $::env(DESIGN_NAME)
  }
}

# Parasitics
# Extracted ones where the layout has been routed, else estimated from
# placement. A bare netlist is timed on cell delays alone.
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
if {$spef_slow ne "" || $spef_fast ne ""} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set parasitics "extracted"
} elseif {[file extension $design] ne ".v"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none"
}

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Registers on port paths
# Test controls are held by case analysis in each mode and reach every
# scan flop, so they mark no port register.
set test_controls {scan_en test_mode}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni $test_controls} {
    lappend data_inputs $port
  }
}

set port_registers {}
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {[llength [all_outputs]]} {
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Arrivals
# The midpoint of the early and late arrival of the rising edge, so the
# 5% derates cancel.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc summary {values} {
  set count [llength $values]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  list $count [lindex $sorted 0] $mean [lindex $sorted end]
}

# Port registers may sit at most 5% of the period or 30 ps from the mean
# arrival of all registers, whichever is larger. Times are in ps.
set over 0
set missing 0
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  # Only the kit's flops count. The SRAMs and the partitions at the top are
  # clocked too, but some timers do not mark them as macros.
  set pins {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts "clock $name reaches no register"
    continue
  }

  foreach corner {slow fast} {
    set all {}
    set ports {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $name $corner]
      if {$arrival eq ""} {
        puts "no $name arrival at [get_full_name $pin] ($corner)"
        incr missing
        continue
      }
      lappend all $arrival
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend ports $arrival
      }
    }
    if {![llength $all]} {
      continue
    }
    lassign [summary $all] count low mean high
    lappend rows [list $name $corner "all registers" $count $low $mean $high [expr {$high - $low}] - - -]
    if {![llength $ports]} {
      continue
    }
    lassign [summary $ports] port_count port_low port_mean port_high
    set off [expr {max($port_high - $mean, $mean - $port_low)}]
    set verdict [expr {$off <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr over
    }
    lappend rows [list $name $corner "port registers" $port_count $port_low $port_mean $port_high \
      [expr {$port_high - $port_low}] $off $limit $verdict]
  }
}

# Table
puts "parasitics: $parasitics"
puts [format "%-6s %-5s %-15s %6s %8s %8s %8s %8s %9s %6s %s" \
  clock corner registers count min mean max skew "off mean" limit verdict]
foreach row $rows {
  lassign $row name corner group count low mean high skew off limit verdict
  set numbers [lmap value [list $low $mean $high $skew $off $limit] {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
  }]
  puts [format "%-6s %-5s %-15s %6d %8s %8s %8s %8s %9s %6s %s" $name $corner $group $count {*}$numbers $verdict]
}

if {![llength $rows]} {
  puts "CLOCKS FAIL: no register arrival found"
  exit 1
}
if {$over || $missing} {
  puts "CLOCKS FAIL: port registers over the limit in $over rows, $missing register pins without an arrival"
  exit 1
}
puts "CLOCKS PASS"
