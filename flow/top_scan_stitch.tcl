# demap_top chains 32 to 34, stitched by location after a first global placement
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

load_stage 3_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# Egress port registers
# The egress port registers are held at the east end of the spine beside
# their pins. Left free, the eight-way select in front of them pulls them
# to the middle of the die, and every merged beat then runs the whole way
# back east as a port path. The arbiter's state stays free, since holding it
# there too sends the select back west to each layer's buffer.
set core [$block getCoreArea]
set row_bottoms [lmap row [$block getRows] { [$row getBBox] yMin }]
set row_tops [lmap row [$block getRows] { [$row getBBox] yMax }]
set region [odb::dbRegion_create $block egress]
odb::dbBox_create $region [expr {[$core xMax] - [dbu $egress_port_width]}] [tcl::mathfunc::min {*}$row_bottoms] \
  [$core xMax] [tcl::mathfunc::max {*}$row_tops]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region egress]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $egress_port_cells {
    if {[string match $pattern $name]} {
      $group addInst $inst
      break
    }
  }
}
puts "egress port registers: [llength [$group getInsts]] cells in the east [format %.1f $egress_port_width] um of the spine"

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
# east in columns about 10 um wide, up one and down the next. A chain that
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
