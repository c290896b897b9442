# Hold buffers of final.odb traced to their paths, with clock arrivals at FF in shift mode

set out_dir $::env(HOLD_STUDY_DIR)
file mkdir $out_dir

# Fast corner alone
# With a second corner loaded, arrivals read by get_property can come from
# either corner, so only the fast libraries are read.
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/final.spef

set block [ord::get_db_block]
set hold_pattern {^hold[0-9]+$}
set pass_pattern {^(BUF|HB[0-9]|INV)}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_iterm {term} {
  string match *dbITerm* $term
}

proc term_name {term} {
  if {[is_iterm $term]} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [$term getName]
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Clock roots
# A clock net is walked back through buffers and inverters to the clock
# gate that drives it, or to the clock port for the ungated tree.
set root_of_net {}
proc clock_root {net} {
  global root_of_net
  set key [$net getName]
  if {[dict exists $root_of_net $key]} {
    return [dict get $root_of_net $key]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set root "undriven:$key"
  } elseif {![is_iterm $driver]} {
    set root "ungated:[$driver getName]"
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [single_input $inst]
    if {[string match ICG* $master]} {
      set root [$inst getName]
    } elseif {[regexp $::pass_pattern $master] && $input ne "NULL"} {
      set root [clock_root [$input getNet]]
    } else {
      set root "other:$master:[$inst getName]"
    }
  }
  dict set root_of_net $key $root
  return $root
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Register clocks
set registers [open $out_dir/registers.tsv w]
puts $registers "clock_pin\tmaster\tleaf\troot\tarrival_min\tarrival_max"
set leaf_of_pin {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock == 1"] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    error "register of $name not in the database"
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock pin $name unconnected"
  }
  set root [clock_root $net]
  dict set leaf_of_pin $name [list [$net getName] $root]
  puts $registers [join [list $name [[$inst getMaster] getName] [$net getName] $root {*}[arrival $name]] \t]
}
close $registers

# Endpoints
# Each buffer's output is followed through hold buffers and other buffers
# and inverters to the pins that end the chain.
proc chain_ends {iterm depth} {
  set ends {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 40} {
    return $ends
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set output [single_output $inst]
    if {[regexp $::pass_pattern $master] && $output ne "NULL" && [single_input $inst] ne "NULL"} {
      lappend ends {*}[chain_ends $output [expr {$depth + 1}]]
    } else {
      lappend ends $load
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends $bterm
    }
  }
  return $ends
}

# Chain start
# Walked back through buffers and inverters to the driving pin.
proc chain_start {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_iterm $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {![regexp $::pass_pattern [[$inst getMaster] getName]] || $input eq "NULL"} {
      return $driver
    }
    set iterm $input
  }
  return NULL
}

proc pin_kind {term} {
  if {$term eq "NULL"} {
    return none
  }
  if {![is_iterm $term]} {
    return port
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  set name [$master getName]
  if {[regexp {^(SDF|DFF)} $name]} {
    return "register:$pin"
  }
  if {[string match ICG* $name]} {
    return "clock_gate:$pin"
  }
  if {[$master isBlock]} {
    return "macro:$name:$pin"
  }
  return "logic:$name:$pin"
}

# Worst hold path into an endpoint
set end_cache {}
proc end_path {name} {
  global end_cache
  if {[dict exists $end_cache $name]} {
    return [dict get $end_cache $name]
  }
  set result [list "" "" "" ""]
  if {[llength [get_pins -quiet $name]]} {
    set paths [find_timing_paths -to [get_pins $name] -path_delay min]
  } else {
    set paths [find_timing_paths -to [get_ports $name] -path_delay min]
  }
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set capture [get_property $path endpoint_clock_pin]
    set result [list [get_full_name $start] \
      [expr {$capture eq "" || $capture eq "NULL" ? "" : [get_full_name $capture]}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  dict set end_cache $name $result
  return $result
}

# The path starts at the register's output, whose clock pin is its neighbour
proc clock_pin_of {pin_name} {
  set cell [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  foreach clock {CLK clk} {
    if {[dict exists $::leaf_of_pin $cell/$clock]} {
      return $cell/$clock
    }
  }
  return ""
}

# Earliest data arrival at a pin, either edge
proc data_arrival {term} {
  if {$term eq "NULL" || ![is_iterm $term]} {
    return ""
  }
  set pin [get_pins -quiet [term_name $term]]
  if {![llength $pin]} {
    return ""
  }
  set times [lmap edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {![string is double -strict $value]} continue
    set value
  }]
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

set buffers [open $out_dir/buffers.tsv w]
puts $buffers [join {buffer master end_pin end_kind start_pin start_kind path_start capture_clock_pin \
  slack launch_leaf launch_root capture_leaf capture_root launch_min launch_max capture_min capture_max end_count start_arrival end_arrival launch_clock_pin} \t]
set count 0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  incr count
  set output [single_output $inst]
  set input [single_input $inst]
  if {$output eq "NULL" || $input eq "NULL"} {
    error "hold buffer [$inst getName] is not connected"
  }

  # Worst of the chain's ends
  set ends [chain_ends $output 0]
  set best ""
  foreach end $ends {
    set name [term_name $end]
    lassign [end_path $name] path_start capture_pin slack
    if {$best eq "" || ($slack ne "" && ([lindex $best 3] eq "" || $slack < [lindex $best 3]))} {
      set best [list $end $path_start $capture_pin $slack]
    }
  }
  if {$best eq ""} {
    set best [list NULL "" "" ""]
  }
  lassign $best end path_start capture_pin slack
  set start [chain_start $input]

  # Launch and capture clocks
  set launch_pin ""
  if {$path_start ne "" && [dict exists $leaf_of_pin $path_start]} {
    set launch_pin $path_start
  } elseif {$path_start ne "" && [set candidate [clock_pin_of $path_start]] ne ""} {
    set launch_pin $candidate
  } elseif {$start ne "NULL" && [is_iterm $start]} {
    set start_inst [$start getInst]
    foreach iterm [$start_inst getITerms] {
      set candidate "[$start_inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $leaf_of_pin $candidate]} {
        set launch_pin $candidate
      }
    }
  }
  if {$capture_pin eq "" && $end ne "NULL" && [is_iterm $end]} {
    set end_inst [$end getInst]
    foreach iterm [$end_inst getITerms] {
      set candidate "[$end_inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $leaf_of_pin $candidate]} {
        set capture_pin $candidate
      }
    }
  }
  set launch [list "" ""]
  set launch_time [list "" ""]
  if {$launch_pin ne ""} {
    set launch [dict get $leaf_of_pin $launch_pin]
    set launch_time [arrival $launch_pin]
  }
  set capture [list "" ""]
  set capture_time [list "" ""]
  if {$capture_pin ne "" && [dict exists $leaf_of_pin $capture_pin]} {
    set capture [dict get $leaf_of_pin $capture_pin]
    set capture_time [arrival $capture_pin]
  }

  puts $buffers [join [list [$inst getName] [[$inst getMaster] getName] \
    [expr {$end eq "NULL" ? "" : [term_name $end]}] [pin_kind $end] \
    [expr {$start eq "NULL" ? "" : [term_name $start]}] [pin_kind $start] \
    $path_start $capture_pin $slack {*}$launch {*}$capture {*}$launch_time {*}$capture_time \
    [llength $ends] [data_arrival $start] [data_arrival $end] $launch_pin] \t]
}
close $buffers
if {$count == 0} {
  error "no hold buffers in [$block getName]"
}
puts "hold buffers traced: $count"
