# demap_top clock tree, then setup and hold repair at both corners
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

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

# Repair settings of the router
if {[info exists ::env(PRE_REPAIR_TCL)]} {
  source $::env(PRE_REPAIR_TCL)
}

set reports $::env(REPORTS_DIR)
file mkdir $reports

# Tree
# The partitions' clock pins are sinks whose own latency the timing views
# carry (max_clock_tree_path), so the tree reaches them earlier than the
# spine's registers by about that much.
set_wire_rc -clock -layer $clock_wire_layer
set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_sink_slew $clock_max_sink_slew -max_slew $clock_slew_aim]
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
}
# Clock gates beside their registers
# Global placement leaves each gate by its enable logic, up to the bay's
# height from the registers that it clocks, and the tree builder's balance
# missed by up to 26 ps at FF on the egress buffers' gates. Each gate named
# by placed_gates moves to the middle of its registers before the tree is
# built (then within 16 ps). The ICGx1 of the RTL gave 102 ps at the input
# of its branch's first buffer at SS, over the clock-path limit, so each of
# these gates takes the master named by placed_gate_master.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $placed_gate_master]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $placed_gates [$inst getName]]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    incr loads
  }
  if {!$loads} {
    continue
  }
  $inst swapMaster $gate_master
  set box [$inst getBBox]
  $inst setLocation [expr {$x_sum / $loads - [$box dx] / 2}] [expr {$y_sum / $loads - [$box dy] / 2}]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
puts "clock gates moved beside their registers: $gates_moved"
join_bay_group
detailed_placement

clock_tree_synthesis {*}$cts_args

# Leaf clusters of the egress bay
# The tree builder groups the bay's registers into leaf clusters that run
# the height of half the bay (80 um for 13 to 19 registers), which missed
# the 60 ps register slew at TT, in a strip only 21.6 um wide. Within each
# half of the bay the registers of those leaves are dealt out again in
# order of height, each leaf keeping its count, and each leaf buffer moves
# to the middle of its new cluster. The tree above the leaves stays.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [$core yMin]} {
    set bay_left [[$row getBBox] xMin]
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set pools {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  # Only registers are dealt out: a buffer or a clock gate on a leaf stays
  # there, since the tree builder hung it at the depth that balances its
  # branch (moved by height, the egress buffers' gates came up to 95 ps late).
  set driver ""
  set sinks {}
  set outside 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x < $bay_left} {
      set outside 1
    }
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  set heights {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend heights $y
  }
  if {$driver eq "" || $outside || [llength $sinks] == 0} {
    continue
  }
  set half [expr {[lindex [lsort -integer $heights] [expr {[llength $heights] / 2}]] > $middle ? "north" : "south"}]
  # A leaf behind a clock gate is named after the gate's net, and its
  # registers are dealt out only among the leaves of the same net.
  regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root
  dict lappend pools [list $half $root] [list $net $driver $sinks]
}
set moved 0
dict for {pool leaves} $pools {
  set sinks {}
  foreach leaf $leaves {
    foreach iterm [lindex $leaf 2] {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $y $x $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set start 0
  foreach leaf $leaves {
    lassign $leaf net driver old
    set cluster [lrange $sinks $start [expr {$start + [llength $old] - 1}]]
    incr start [llength $old]
    set x_sum 0
    set y_sum 0
    foreach sink $cluster {
      lassign $sink y x iterm
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr x_sum $x
      incr y_sum $y
    }
    set box [$driver getBBox]
    $driver setLocation [expr {$x_sum / [llength $cluster] - [$box dx] / 2}] [expr {$y_sum / [llength $cluster] - [$box dy] / 2}]
    $driver setPlacementStatus PLACED
    incr moved
  }
}
puts "bay leaf clusters: $moved leaves dealt out again"

# Buffers that feed the bay's leaves
# Each moves to the middle of its loads. Left where the tree builder put
# it, one fed leaves 75 um up the bay, and the slew at their inputs went
# over the clock-path limit.
set feeds {}
dict for {pool leaves} $pools {
  foreach leaf $leaves {
    set feed [[[lindex $leaf 1] findITerm A] getNet]
    if {$feed ne "NULL"} {
      dict set feeds [$feed getName] $feed
    }
  }
}
foreach feed [dict values $feeds] {
  set driver ""
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    incr loads
  }
  if {$driver eq "" || !$loads || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set box [$driver getBBox]
  $driver setLocation [expr {$x_sum / $loads - [$box dx] / 2}] [expr {$y_sum / $loads - [$box dy] / 2}]
  $driver setPlacementStatus PLACED
  puts "[$driver getName] moved to the middle of its [expr {$loads}] loads"
}
join_bay_group
detailed_placement

# Chains by leaf
# As in the partition, the flops of one leaf follow each other within the
# chain's run of each clock gate. Only the top's own chains hold flops.
source [file join [file dirname [info script]] scan_order.tcl]
foreach chain [dict keys $top_chains] {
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

# Steps on the built tree that the settings ask for
source [file join [file dirname [info script]] top_cts_steps.tcl]

# Constraints again, now against the tree
set ::clock_tree_built 1
read_constraints
tighten_input_hold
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
join_bay_group
detailed_placement

# Spare scan links on the lower layers, after the repair as in the partition
if {[info exists spare_link_max_layer]} {
  set links [spare_scan_links $block $spare_link_buffer]
  keep_net_layers [lmap net $links { $net getName }] $min_routing_layer-$spare_link_max_layer
  join_bay_group
  detailed_placement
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
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_net -corner slow $scan_enable_port > $reports/cts_scan_enable.rpt

global_connect
save_stage 6_cts
