# Transition at every pin of the clock trees against the clock-path limit, one corner a run

proc fail {message} {
  puts "CLOCK SLEW FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Libraries of the corner
set corner [env_or CORNER slow]
set libraries [env_or LIB_FILES ""]
if {![llength $libraries]} {
  fail "no Liberty files for the $corner corner"
}
foreach lib $libraries {
  if {![file exists $lib]} {
    fail "no Liberty file $lib"
  }
  read_liberty $lib
}

# Layout or netlist
set design [env_or DESIGN_FILE ""]
if {![file exists $design]} {
  fail "no design file '$design'"
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  if {[info exists ::env(TECH_LEF)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat [env_or SC_LEF ""] [env_or ADDITIONAL_LEFS ""]] {
      read_lef $lef
    }
  }
  if {[file extension $design] eq ".def"} {
    read_def $design
  } else {
    read_verilog $design
    link_design [env_or DESIGN_NAME ""]
  }
}

# Parasitics
set spef [env_or SPEF_FILE ""]
if {$spef ne ""} {
  if {![file exists $spef]} {
    fail "no parasitics file $spef"
  }
  read_spef $spef
  set parasitics "extracted"
} elseif {[file extension $design] ne ".v"} {
  source [env_or PLATFORM_DIR ""]/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none"
}

set ::clock_tree_built 1
foreach sdc [env_or SDC_FILES ""] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
  fail "the constraints define no clock"
}

# Limits
# The timer writes back the clock-path limits that the constraints set, one
# line per group of clocks, so they are read from its own SDC.
set limits {}
set sdc_file [file tempfile sdc_name]
close $sdc_file
write_sdc $sdc_name
set sdc_channel [open $sdc_name]
foreach line [split [read $sdc_channel] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {\s([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} {
    close $sdc_channel
    fail "unread clock-path limit: $line"
  }
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
close $sdc_channel
file delete $sdc_name

set fallback [env_or CLOCK_SLEW_LIMIT ""]
if {$fallback ne "" && ![string is double -strict $fallback]} {
  fail "CLOCK_SLEW_LIMIT is not a number: $fallback"
}

# Tree walk
# From the clock port, every load pin is measured. A cell whose output
# carries the clock (buffer, inverter, clock gate, mux) passes the walk on
# through that output, and any other cell ends the branch as a sink.
proc clock_of {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

proc net_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input"} {
      lappend loads $load
    }
  }
  return $loads
}

proc pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

proc walk_tree {name} {
  set measured {}
  set stages 0
  set sinks {}
  set front {}
  foreach source [get_property [get_clocks $name] sources] {
    lappend front $source
  }
  foreach pin $front {
    dict set measured [get_full_name $pin] $pin
  }
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach load [net_loads $driver] {
        set load_name [get_full_name $load]
        if {[dict exists $measured $load_name]} {
          continue
        }
        dict set measured $load_name $load
        set outputs {}
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {$name in [clock_of $output] && ![dict exists $measured [get_full_name $output]]} {
            lappend outputs $output
          }
        }
        if {![llength $outputs]} {
          dict set sinks $load_name $load
          continue
        }
        incr stages
        foreach output $outputs {
          dict set measured [get_full_name $output] $output
          lappend next $output
        }
      }
    }
    set front $next
  }
  list $measured $sinks $stages
}

# Measure
puts "parasitics: $parasitics"
puts "corner: $corner, mode: [env_or SIGNOFF_MODE func]"
set failures {}
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $limits $name]} {
    set limit [dict get $limits $name]
    set origin "SDC"
  } elseif {$fallback ne ""} {
    set limit $fallback
    set origin "CLOCK_SLEW_LIMIT"
  } else {
    lappend failures "$name has no clock-path transition limit in the SDC and CLOCK_SLEW_LIMIT is unset"
    continue
  }

  lassign [walk_tree $name] measured sinks stages
  set slews {}
  set unread 0
  set worst_sink "-"
  dict for {pin_name pin} $measured {
    set slew [pin_slew $pin]
    if {$slew eq ""} {
      incr unread
      puts "no slew at $pin_name"
      continue
    }
    if {[dict exists $sinks $pin_name] && ($worst_sink eq "-" || $slew > $worst_sink)} {
      set worst_sink $slew
    }
    lappend slews [list $slew $pin_name [get_property [get_cells -quiet -of_objects $pin] ref_name]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]

  # Coverage
  # Every register that the timer clocks by this clock must be a sink of the
  # walk. Registers include the SRAMs and, at the top, the partitions.
  set register_pins [all_registers -clock $name -clock_pins]
  set registers_missed 0
  set sink_registers 0
  foreach pin $register_pins {
    if {[dict exists $sinks [get_full_name $pin]]} {
      incr sink_registers
    } else {
      incr registers_missed
      if {$registers_missed <= 5} {
        puts "$name register clock pin off the walk: [get_full_name $pin]"
      }
    }
  }

  set count [llength $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  set worst [expr {$count ? [lindex $slews 0 0] : "-"}]
  lappend rows [list $name $limit $origin $count [dict size $sinks] $sink_registers [llength $register_pins] $stages $worst $worst_sink $over]

  puts "worst pins of $name:"
  foreach entry [lrange $slews 0 4] {
    lassign $entry slew pin_name cell
    puts [format "  %6.1f ps  %s (%s)" $slew $pin_name $cell]
  }

  if {$count == 0} {
    lappend failures "$name: no clock-tree pin measured"
  }
  if {$unread} {
    lappend failures "$name: $unread pins without a slew"
  }
  if {$registers_missed} {
    lappend failures "$name: $registers_missed register clock pins not reached by the walk"
  }
  if {[llength $register_pins] == 0} {
    lappend failures "$name clocks no register"
  }
  if {$over} {
    lappend failures "$name: $over pins over [format %.1f $limit] ps, worst [format %.1f $worst] ps"
  }
}

# Table
proc tenths {value} {
  expr {$value eq "-" ? "-" : [format %.1f $value]}
}
puts [format "%-6s %7s %-16s %7s %6s %14s %6s %8s %10s %5s" \
  clock limit "limit from" pins sinks "registers/all" cells "worst ps" "at sinks" over]
foreach row $rows {
  lassign $row name limit origin count sinks registers all stages worst worst_sink over
  puts [format "%-6s %7.1f %-16s %7d %6d %14s %6d %8s %10s %5d" \
    $name $limit $origin $count $sinks "$registers/$all" $stages [tenths $worst] [tenths $worst_sink] $over]
}

if {![llength $rows] && ![llength $failures]} {
  lappend failures "no clock measured"
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "CLOCK SLEW PASS"
