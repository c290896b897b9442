# Scan chains stitched by location after a first global placement
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

load_stage 3_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Spare cells
# Fixed before the first placement, over the whole core
set core [$block getCoreArea]
set spare_regions [list [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]]
set spare_points [spare_row_points $spare_regions $spare_point_step]
set centres [spare_centres $spare_regions $spare_points $spare_pitch $spare_reach]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set spares [insert_spares $centres $spare_mix $spare_tie_fanout $spare_cluster_rows \
  [[$block findBTerm $clock_port] getNet] $scan_enable_net]
lassign [spare_reach $spare_points [lmap inst $spares { lassign [$inst getLocation] x y; list $x $y }]] worst point
puts [format "spares: %d cells in %d clusters, every row point within %.1f um of a spare" \
  [llength $spares] [llength $centres] [microns $worst]]

global_placement -density $place_density

# Scan flops and their clock
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
# Names are compared without the escapes that the netlist's flat names carry.
set clocked {}
foreach cell [all_registers -clock [get_clocks $clock_port] -edge_triggered -cells] {
  dict set clocked [string map {\\ {}} [get_full_name $cell]] 1
}
foreach flop $flops {
  if {![dict exists $clocked [string map {\\ {}} [$flop getName]]]} {
    error "scan flop [$flop getName] is not on $clock_port"
  }
}

# Clock root of each flop: the clock port's net or a clock gate's output
proc clock_roots {flops} {
  set roots {}
  foreach flop $flops {
    dict set roots $flop [[[$flop findITerm CLK] getNet] getName]
  }
  return $roots
}

# Order
# The flops are cut into chain_count slices of equal count from west to
# east. Each slice is walked in an even number of columns about 10 um wide,
# up the first, down the next, so that every chain starts and ends near the
# south edge where its scan ports are. The flops of one clock gate then
# follow each other, so that in shift mode few links join registers whose
# clocks arrive apart.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[center $flop] }]]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [lrange $by_x [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
  set west [lindex $slice 0 1]
  set width [expr {max(1, [lindex $slice end 1] - $west)}]
  set column_count [expr {2 * max(1, round($width / (2 * [dbu 10.0])))}]
  set columns {}
  foreach entry $slice {
    lassign $entry flop x y
    dict lappend columns [expr {min($column_count - 1, ($x - $west) * $column_count / $width)}] $entry
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set entries [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set entries [lreverse $entries]
    }
    lappend order {*}[lmap entry $entries { lindex $entry 0 }]
    set upward [expr {!$upward}]
  }
  lappend chains [scan_group_by $order [clock_roots $order]]
}

# Stitch
# QN feeds the next scan input, so every chain inverts at each flop.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net $block ${scan_in_port}\[$chain\]]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
  }
  if {[llength [$net getBTerms]]} {
    error "chain $chain ends on a net that already drives a port"
  }

  # The RTL ties the scan outputs low, and the tie cell goes with the old net.
  set out [$block findBTerm ${scan_out_port}\[$chain\]]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    set ties [lmap iterm [$old getITerms] {
      if {![regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} continue
      $iterm getInst
    }]
    if {![llength [$old getBTerms]] && [llength $ties] == [llength [$old getITerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $out connect $net
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}

save_stage 4_scan_stitch
