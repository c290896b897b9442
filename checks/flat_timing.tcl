# Flat timing of the top with every partition copy, slow and fast corners

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
if {[info commands read_lef] ne "" && [info exists ::env(TECH_LEF)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# Both levels' netlists, linked with the hierarchy kept so that each
# partition copy can take its own parasitics
foreach netlist [list $::env(BLOCK_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design -hier $::env(DESIGN_NAME)

# Linking with the hierarchy gives each copy after the first a module
# name of its own (demap_layer_u_layer1), so copies are found by prefix.
set block $::env(BLOCK_NAME)
set copies {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string first / $name] < 0 && [regexp "^${block}(_|\$)" [get_property $cell ref_name]]} {
    lappend copies $name
  }
}
if {![llength $copies]} {
  error "no instance of $block in $::env(DESIGN_NAME)"
}
puts "partition copies: $copies"

# Parasitics
foreach corner {slow fast} {
  set key [string toupper $corner]
  read_spef -corner $corner $::env(TOP_SPEF_$key)
  foreach copy $copies {
    read_spef -corner $corner -path $copy $::env(BLOCK_SPEF_$key)
  }
}

# Every loaded net must have parasitics. Some timers keep only the last
# file that read_spef gave them, which leaves the other copies bare and
# their slack far too good.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    set others 1
  } else {
    set net [get_nets -quiet $name]
    set others 0
  }
  if {![llength $net]} {
    return 0
  }
  set ends [llength [get_pins -quiet -of_objects $net]]
  if {[llength [get_ports -quiet $name]] == 0 && [llength [get_ports -quiet [get_full_name $net]]]} {
    incr ends
  }
  expr {$ends > $others}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set bare {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section bare
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial"} {
      lappend partial $driver
    } elseif {$section eq "bare" && [has_loads $driver]} {
      lappend bare $driver
    }
  }
}
if {$section ne "partial"} {
  error "no parasitic annotation report"
}
if {[llength $bare] || [llength $partial]} {
  puts "loaded nets without parasitics: [llength $bare], such as [lrange $bare 0 4]"
  puts "nets with only some parasitics: [llength $partial], such as [lrange $partial 0 4]"
  puts "FLAT FAIL: parasitics missing"
  exit 1
}

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The top constraints see each partition as a macro, so they lack the
# partition's SRAM derate. It is set here as in the partition constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Slack
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set negative 0
puts [format "%-6s %-5s %12s %12s" mode corner "setup (ps)" "hold (ps)"]
foreach corner {slow fast} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  puts [format "%-6s %-5s %12.1f %12.1f" $mode $corner $setup $hold]
  if {$setup > 1e20 || $hold > 1e20} {
    puts "FLAT FAIL: no constrained path at the $corner corner"
    exit 1
  }
  if {$setup < 0 || $hold < 0} {
    incr negative
  }
}

foreach corner {slow fast} {
  puts "\nworst setup path, $corner"
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  puts "\nworst hold path, $corner"
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}

if {$negative} {
  puts "FLAT FAIL: negative slack at $negative of 2 corners in $mode mode"
  exit 1
}
puts "FLAT PASS: $mode mode"
