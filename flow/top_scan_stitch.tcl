# demap_top chains 32 to 34, stitched by location after a first global placement
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

load_stage 3_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# Egress bay
# The merge and its port register take the bay. The region is inclusive, so
# that the clock, port and repair buffers of the merge, which join no group,
# can stand beside it. The bay's rows are the only ones below the spine.
set core [$block getCoreArea]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [$core yMin]} {
    set bay_left [[$row getBBox] xMin]
  }
}
set region [odb::dbRegion_create $block egress_bay]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $bay_left [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region egress_bay]
foreach inst [$block getInsts] {
  if {[string match u_egress.* [$inst getName]]} {
    $group addInst $inst
  }
}

# Repeater stations
# Each egress word of a west column passes one repeater in every channel
# that it crosses, all in the rows of its free band, so that the router
# takes it straight along that band. Each repeater goes in ahead of the
# word's loads, after the one of the channel before. The repeaters and the
# nets between them are left alone by repair; the last net, inside the bay,
# is the flow's to repair.
set site [[lindex [$block getRows] 0] getSite]
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set chains {}
set station_nets {}
foreach station [lsort -command {apply {{a b} {
    expr {[dict get $a channel] - [dict get $b channel]}}}} [repeater_stations]] {
  dict with station {}
  set words {}
  foreach output [get_pins -of_objects [get_cells u_layer$layer] -filter "direction == output"] {
    if {[string match ew_* [get_property $output lib_pin_name]]} {
      lappend words [get_full_name $output]
    }
  }
  set words [lsort -dictionary $words]

  # The repeaters stand two abreast, spread over the station's rows, which
  # reach 8 rows past the band on each side. Three abreast on the band's
  # rows alone, a gcell row of the station had more words turning down to
  # their pins or passing them than M6 has tracks, and the global router
  # sent some words through the spine instead.
  set pitch [expr {($x_high - $x_low - $tap_width) / $station_slots}]
  set rows [expr {($y_high - $y_low) / [$site getHeight] - 2}]
  set used [expr {([llength $words] + $station_slots - 1) / $station_slots}]
  set slot 0
  foreach pin $words {
    if {![dict exists $chains $pin]} {
      set net [get_nets -of_objects [get_pins $pin]]
      lappend station_nets $net
      dict set chains $pin [get_pins -of_objects $net -filter "direction == input"]
    }
    set x [expr {$x_low + $tap_width + ($slot % $station_slots) * $pitch}]
    set x [expr {$x_low + (($x - $x_low) / [$site getWidth]) * [$site getWidth]}]
    set y [expr {$y_low + (1 + ($slot / $station_slots) * $rows / $used) * [$site getHeight]}]
    set name station_${layer}_${channel}_$slot
    set repeater [insert_buffer -buffer_cell $station_cell -load_pins [dict get $chains $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name]
    set inst [$block findInst [get_full_name $repeater]]
    $inst setOrient [expr {(($y - [$core yMin]) / [$site getHeight]) % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set_dont_touch $repeater
    if {$channel < 4} {
      lappend station_nets [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]
    }
    incr slot
  }
}
set_dont_touch $station_nets

puts "stations: [dict size $chains] egress wires, [llength [get_cells station_*]] repeaters"

# The stations' rows hold their repeaters and taps only. Left open, they
# drew port buffers for the south pins, which then drove the pins from the
# far side of the partitions.
set region [odb::dbRegion_create $block repeater_stations]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region repeater_stations]
foreach station [repeater_stations] {
  dict with station {}
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
}
foreach inst [$block getInsts] {
  if {[string match station_* [$inst getName]] || [string match TAP_station_* [$inst getName]]} {
    $group addInst $inst
  }
}

# Spare cells
# Fixed before the first placement, over the spine and the egress bay. The
# channels between partitions stay plain.
set spine_bottom [expr {$core_margin + [microns [[[ord::get_db] findMaster $partition_master] getHeight]]}]
set spare_regions [list \
  [list [microns [$core xMin]] $spine_bottom [microns [$core xMax]] [expr {$spine_bottom + $spine_height}]] \
  [list [microns $bay_left] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]]
set spare_points [spare_row_points $spare_regions $spare_point_step]
set centres [spare_centres $spare_regions $spare_points $spare_pitch $spare_reach]
set spares [insert_spares $centres $spare_mix $spare_tie_fanout $spare_cluster_rows \
  [[$block findBTerm $clock_port] getNet] [[$block findBTerm $scan_enable_port] getNet]]
lassign [spare_reach $spare_points [lmap inst $spares { lassign [$inst getLocation] x y; list $x $y }]] worst point
puts [format "spares: %d cells in %d clusters, every row point within %.1f um of a spare" \
  [llength $spares] [llength $centres] [microns $worst]]

global_placement -density $place_density

# Scan flops by clock
# Every scan flop of the top must be on exactly one of the two clocks.
# Names are compared without the escapes of the netlist's flat names.
set chain_clocks [lsort -unique [dict values $top_chains]]
set clock_of {}
foreach clock $chain_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[dict exists $clock_of $name]} {
      error "$name is clocked by both [dict get $clock_of $name] and $clock"
    }
    dict set clock_of $name $clock
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $clock_of $name]} {
    error "scan flop $name is on neither [join $chain_clocks { nor }]"
  }
  dict lappend flops [dict get $clock_of $name] [list $inst {*}[center $inst]]
}

# Order
# The flops of a clock are cut into as many slices of equal count from west
# to east as that clock has chains, and each slice is walked from west to
# east in columns about 10 um wide, up one and down the next, and the flops
# of one clock gate are then put together. A chain that
# would end on a synchronizer's first stage takes that flop one place
# earlier, so the stage never drives a scan port.
set column_width [dbu 10.0]
set chains {}
dict for {clock entries} $flops {
  set numbers [lmap {chain chain_clock} $top_chains { if {$chain_clock ne $clock} continue; set chain }]
  set by_x [lsort -integer -index 1 $entries]
  set count [llength $by_x]
  set slices [llength $numbers]
  foreach chain $numbers slice_index [lsearch -all $numbers *] {
    set slice [lrange $by_x [expr {$slice_index * $count / $slices}] [expr {($slice_index + 1) * $count / $slices - 1}]]
    set west [lindex $slice 0 1]
    set columns {}
    foreach entry $slice {
      dict lappend columns [expr {([lindex $entry 1] - $west) / $column_width}] $entry
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set entries_in_column [lsort -integer -index 2 [dict get $columns $column]]
      if {!$upward} {
        set entries_in_column [lreverse $entries_in_column]
      }
      lappend order {*}[lmap entry $entries_in_column { lindex $entry 0 }]
      set upward [expr {!$upward}]
    }
    set roots {}
    foreach flop $order {
      dict set roots $flop [[[$flop findITerm CLK] getNet] getName]
    }
    set order [scan_group_by $order $roots]
    if {[string match $sync_first_stage [string map {\\ {}} [[lindex $order end] getName]]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    dict set chains $chain $order
  }
}

# Stitch
# QN feeds the next scan input, so the chains invert at every flop.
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

dict for {chain order} $chains {
  set net [port_net $block ${scan_in_port}\[$chain\]]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
  }
  if {[llength [$net getBTerms]]} {
    error "chain $chain ends on a net that already drives a port"
  }

  # The RTL ties the top's scan outputs low, and the tie cell goes with the
  # old net.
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
  set first [lindex $order 0]
  set last [lindex $order end]
  puts [format "scan chain %d: %d flops on %s, from x %.1f to x %.1f um" $chain [llength $order] \
    [dict get $clock_of [string map {\\ {}} [$first getName]]] \
    [microns [lindex [center $first] 0]] [microns [lindex [center $last] 0]]]
}

save_stage 4_scan_stitch
