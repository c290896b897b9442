# Profile-3 ECO on the partition layout: cone copy, placement, routing, fill
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)
set db [ord::get_db]
set block [ord::get_db_block]

# A base with wires is the routed partition. The placed one serves as a dry
# run, with ideal clocks and no routing.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Base as it stands
# The database escapes the brackets in names, and the cone file does not.
proc plain {name} {
  string map {\\ {}} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

set nets_by_name {}
foreach net [$block getNets] {
  dict set nets_by_name [plain [$net getName]] $net
}
set insts_by_name {}
set base_places {}
foreach inst [$block getInsts] {
  dict set insts_by_name [plain [$inst getName]] $inst
  dict set base_places [$inst getName] [$inst getLocation]
}

if {$routed} {
  # The decap stays where the base placed it, clear of the ECO's room.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
}

# Cone copy
# Every net of the base that gains or loses a pin is remembered, so that
# its wire can be routed again.
set touched {}
set added {}
set new_registers {}
set orphans {}

proc eco_net {reference} {
  global block nets_by_name touched
  lassign $reference kind name
  if {$kind eq "old"} {
    if {![dict exists $nets_by_name $name]} {
      error "base net $name not in the layout"
    }
    set net [dict get $nets_by_name $name]
    dict set touched [$net getName] $net
    return $net
  }
  if {![dict exists $nets_by_name $name]} {
    dict set nets_by_name $name [odb::dbNet_create $block [escaped $name]]
  }
  dict get $nets_by_name $name
}

set file [open $::env(ECO_CONES)]
while {[gets $file item] >= 0} {
  lassign $item kind name master connections
  if {$kind eq "cell"} {
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    lappend added $inst
  } elseif {$master eq "old"} {
    if {![dict exists $insts_by_name $name]} {
      error "register $name not in the layout"
    }
    set inst [dict get $insts_by_name $name]
    set data [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    lappend orphans $data
    dict set touched [$data getName] $data
  } else {
    set inst [odb::dbInst_create $block [$db findMaster [scan_twin $master]] [escaped $name]]
    lappend added $inst
    lappend new_registers $inst
  }
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
}
close $file

# Dead gates
# Old data nets left without loads take their drivers with them, back to
# the first net that still feeds something else.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set destroyed {}
while {[llength $orphans]} {
  set orphans [lassign $orphans net]
  if {[dict exists $destroyed $net] || [loads $net]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  set dead 1
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend orphans $input
        dict set touched [$input getName] $input
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  dict unset nets_by_name [plain [$net getName]]
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}

# Placement
# New cells start at the middle of the step register and are drawn a few
# times towards the pins that they connect, leaving out wide nets.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set anchors [lmap inst [$block getInsts] {
  if {![string match $eco_anchor [plain [$inst getName]]]} continue
  set inst
}]
set anchor_x 0
set anchor_y 0
foreach inst $anchors {
  lassign [center $inst] x y
  incr anchor_x $x
  incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $anchors]}]
set anchor_y [expr {$anchor_y / [llength $anchors]}]

foreach inst $added {
  dict set spot $inst [list $anchor_x $anchor_y]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $spot $neighbour]} {
          lassign [dict get $spot $neighbour] x y
        } else {
          lassign [center $neighbour] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set spot $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $spot $inst]
  $inst setPlacementStatus PLACED
}

# Repair of the new logic
# Synthesis leaves fanout and drive to the layout, so the copied gates are
# sized and buffered here, with some margin for the step loop. Every cell
# and net of the base is held and every placed cell of the base locked, so
# the repair and the legalization after it touch only what the patch
# brought.
set held {}
set locked {}
set is_added {}
foreach inst $added {
  dict set is_added $inst 1
}
foreach inst [$block getInsts] {
  if {[dict exists $is_added $inst]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A base net that the patch gave new loads stays open, since the loads can
# take it past the fanout limit (one select of the quantizer went from 17
# sinks to 40), and only a buffer on it can mend that.
foreach net [$block getNets] {
  if {[string match $eco_prefix* [plain [$net getName]]] || [$net isDoNotTouch]} {
    continue
  }
  set gained 0
  foreach iterm [$net getITerms] {
    if {[dict exists $is_added [$iterm getInst]]} {
      set gained 1
      break
    }
  }
  if {!$gained} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
foreach object $held {
  $object setDoNotTouch 0
}
# The repair can also remove a buffer that the patch brought, so the list
# of added cells is taken afresh from the cells that the base lacks.
set added [lmap inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]]} continue
  set inst
}]
puts "repair of the new logic: [expr {[llength [$block getInsts]] - $before_repair}] cells added"

detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# New registers on the tree and the chains
# Each takes the clock leaf and scan enable of the nearest step register,
# and goes into the scan link whose two ends lie nearest to it, on that leaf
# where the leaf has one, since the chains are ordered by leaf. Spare flops
# stay out of it. Chains invert at every flop, so the chain behind it
# changes polarity.
proc distance {inst x y} {
  lassign [center $inst] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

set links {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "QN" && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend links [list [$iterm getInst] $inst]
    }
  }
}

foreach flop $new_registers {
  lassign [center $flop] x y
  set nearest [lindex [lsort -integer -index 1 [lmap inst $anchors { list $inst [distance $inst $x $y] }]] 0 0]
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }

  set leaf [[$flop findITerm CLK] getNet]
  set same_leaf [lmap link $links {
    lassign $link from to
    if {[[$from findITerm CLK] getNet] ne $leaf || [[$to findITerm CLK] getNet] ne $leaf} continue
    set link
  }]
  if {[llength $same_leaf]} {
    set candidates $same_leaf
  } else {
    set candidates $links
  }
  set link [lindex [lsort -integer -index 1 [lmap link $candidates {
    lassign $link from to
    list $link [expr {[distance $from $x $y] + [distance $to $x $y]}]
  }]] 0 0]
  lassign $link from to
  set chain_net [[$to findITerm SI] getNet]
  [$to findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_net
  [$to findITerm SI] connect [[$flop findITerm QN] getNet]
  dict set touched [$chain_net getName] $chain_net
  puts "[$flop getName]: clock [[[$flop findITerm CLK] getNet] getName] of [$nearest getName],\
    scan link [$from getName] -> [$to getName]"
}

# Routing
# The touched nets of the base lose their wires and are routed again with
# the new ones. Every other wire stays where it is.
set rerouted 0
set violations 0
if {$routed} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  set drc [open $reports/eco_route_drc.rpt]
  set text [read $drc]
  close $drc
  set violations [regexp -all -line {^\s*violation type} $text]
  if {!$violations && [string trim $text] ne ""} {
    error "route report not understood (eco_route_drc.rpt)"
  }
  if {[check_antennas -report_file $reports/eco_antenna.rpt]} {
    error "antenna violations (eco_antenna.rpt)"
  }

  # Fill
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

# Moved cells of the base
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] && [dict get $base_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}

# Outputs
if {$routed} {
  write_db $results/final.odb
  write_def $results/final.def
  write_verilog -remove_cells $physical_cells $results/final.v
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/final.spef
} else {
  write_db $results/eco_place.odb
  write_def $results/eco_place.def
  write_verilog $results/eco_place.v
}

# Figures
set counts [open $reports/eco_summary.txt w]
puts $counts "cells_added [llength $added]"
puts $counts "registers_added [llength $new_registers]"
puts $counts "cells_removed [llength $removed]"
puts $counts "cells_moved [llength $moved]"
puts $counts "nets_rerouted $rerouted"
puts $counts "route_violations $violations"
close $counts
set names [open $reports/eco_cells.txt w]
foreach inst $added {
  puts $names "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $names "removed $name"
}
foreach name $moved {
  puts $names "moved $name"
}
close $names

if {[llength $added] + [llength $moved] > $eco_cell_limit} {
  error "[llength $added] cells added and [llength $moved] moved, over the limit of $eco_cell_limit"
}
if {$violations} {
  error "detailed route left $violations violations (eco_route_drc.rpt)"
}
