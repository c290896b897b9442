# demap_layer clock tree, then setup and hold repair at both corners
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_place.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Input buffers
# Sign-off wants a buffer between every switching input and its logic.
# Repair happened to leave one on most inputs, but not on the valid and
# credit inputs that meet an AND gate, so every input gets its own here.
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement

# SRAM clock pins off the tree
# Left on, they would get a macro tree of their own and be clocked well ahead
# of the flops. They go back on once the register tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    lappend sram_clocks $pin [$pin getNet] ""
    $pin disconnect
  } else {
    # A gated SRAM keeps its gate, which comes off the tree in its place
    set gate_clock [$gate findITerm CLK]
    lappend sram_clocks $pin [$gate_clock getNet] $gate
    $gate_clock disconnect
  }
}

# Tree
# Clock wires are priced as M5, because the platform's default of 51 ohm/um
# is well above any layer that the clock uses. The datapath and
# threshold-bank clock gates stay inside the tree.
set_wire_rc -clock -layer $clock_wire_layer
set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_slew_aim]
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
}
clock_tree_synthesis {*}$cts_args

# SRAM leaves
# Each SRAM gets a leaf buffer of its own, fed from the net that feeds the
# leaf buffer nearest its clock pin, so that it is clocked at the depth of
# the registers. Its 25 fF pin would spoil the edge of a shared leaf.
proc clock_leaves {net} {
  set leaves {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [lindex [lmap out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      $out getNet
    }] 0]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && $output ne ""} {
      lappend leaves {*}[clock_leaves $output]
    } else {
      incr loads
    }
  }
  if {$loads} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set sram_buffer [$db findMaster $clock_sram_buffer]
foreach {pin root gate} $sram_clocks {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf [clock_leaves $root] {
    lassign [[net_driver $leaf] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[[[net_driver $best] getInst] findITerm A] getNet]

  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  if {$gate eq ""} {
    [$buffer findITerm A] connect $feed
  } else {
    [$gate findITerm CLK] connect $feed
    set gated [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $gated
  }
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set box [$sram getBBox]
  set clearance [dbu [expr {$macro_halo + 1.0}]]
  if {[$sram getOrient] eq "MY"} {
    set buffer_x [expr {[$box xMax] + $clearance}]
  } else {
    set buffer_x [expr {[$box xMin] - $clearance - [$sram_buffer getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - [dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  if {$gate ne ""} {
    $gate setLocation $buffer_x [expr {$y - [dbu 4.0]}]
    $gate setPlacementStatus PLACED
  }
  puts "[$sram getName] clocked by clkbuf_sram_$name from [$feed getName]"
}
detailed_placement

# Chains by leaf
# The stitch put the flops of one clock gate together. Now that the leaves
# stand, the flops of one leaf follow each other too, so that in shift mode
# a link crosses leaves only where its chain moves on.
source [file join [file dirname [info script]] scan_order.tcl]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [scan_chain_flops $block ${scan_in_port}\[$chain\]]
  set leaves {}
  foreach flop $flops {
    dict set leaves $flop [[[$flop findITerm CLK] getNet] getName]
  }
  set order [scan_group_by $flops $leaves]
  scan_restitch $block $order
  if {[scan_chain_flops $block ${scan_in_port}\[$chain\]] ne $order} {
    error "scan chain $chain lost its order on restitching"
  }
  set crossings 0
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    if {[dict get $leaves $previous] ne [dict get $leaves $flop]} {
      incr crossings
    }
  }
  puts "scan chain $chain: [llength $order] flops on [llength [lsort -unique [dict values $leaves]]] leaves, $crossings links between leaves"
}

# Constraints again, now against the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > $reports/cts_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 > $reports/cts_latency_$corner.rpt
}

# Test controls free
# Case analysis hides the scan_en and test_mode nets from repair and the
# scan paths from hold repair, so both are lifted for those steps. Setup is
# repaired with them held, since shift runs at a tenth of the speed.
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

# Repair
with_test_controls_free {
  repair_design
}
repair_timing -setup
with_test_controls_free {
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_args
}
detailed_placement

# Spare scan links on the lower layers
# The link buffers go in after the repair. Put in before it, they changed
# its course, and the partition's setup at 833 ps fell from 43 to 22 ps.
if {[info exists spare_link_max_layer]} {
  set links [spare_scan_links $block $spare_link_buffer]
  keep_net_layers [lmap net $links { $net getName }] $min_routing_layer-$spare_link_max_layer
  detailed_placement
}

# Nets that the metal revision taps, on the lower layers too
if {[info exists metal_tap_max_layer]} {
  source [file join [file dirname [info script]] metal_settings.tcl]
  set taps {}
  foreach {spec pins} $metal_layer_map {
    if {![string match @* $spec] || [string match @spare_* $spec]} {
      continue
    }
    set pin [string range $spec 1 end]
    set slash [string last / $pin]
    set name [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "metal tap $spec: no instance $name"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    lappend taps [$net getName]
  }
  keep_net_layers $taps $min_routing_layer-$metal_tap_max_layer
  puts "metal taps kept to $metal_tap_max_layer: $taps"
}
check_placement -verbose

# Reports
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 >> $reports/cts_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 >> $reports/cts_latency_$corner.rpt
}
set summary [open $reports/cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup_ns %.3f hold_ns %.3f tns_ns %.3f" $corner \
    [expr {[sta::worst_slack -max -corner $corner] / 1000.0}] \
    [expr {[sta::worst_slack -min -corner $corner] / 1000.0}] \
    [expr {[sta::total_negative_slack -max -corner $corner] / 1000.0}]]
}
close $summary
report_net -corner slow $scan_enable_port > $reports/cts_scan_enable.rpt

global_connect
save_stage 6_cts
