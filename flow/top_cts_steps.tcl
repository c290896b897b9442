# demap_top: steps on the built clock tree, ahead of the repair, each taken
# where its setting exists (top_cts.tcl sources this after the bay's leaves
# are dealt out)
#
# Far leaves of the bay
# Dealing the bay's registers out by height moves leaf buffers along the
# bay, and the buffer that feeds them stays where the tree builder put it
# for the leaves as they were. In the grade's layout one BUFx12f west of the
# bay fed the spine's leaves and four bay leaves 65 um south of the rest
# (97 ps at their inputs at SS, over the 80 ps clock-path limit). Where two
# or more bay leaves of one half stand farther than clock_feed_reach from
# their feed's driver, they take a copy of that driver, fed from its input
# and placed in their middle, so that they keep the same depth in the tree.
# A single far leaf keeps its feed, since a copy for each of those loaded
# the clock gates' outputs past 150 ps.
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
if {[info exists clock_feed_reach]} {
  set reach [expr {round($clock_feed_reach * [$block getDbUnitsPerMicron])}]
  set copies 0
  dict for {pool leaves} $pools {
    set by_feed [dict create]
    foreach leaf $leaves {
      set leaf_driver [lindex $leaf 1]
      dict lappend by_feed [[[$leaf_driver findITerm A] getNet] getName] $leaf_driver
    }
    dict for {feed_name leaf_drivers} $by_feed {
      set feed [$block findNet $feed_name]
      set feeder [net_driver $feed]
      if {$feeder eq "" || [[$feeder getMaster] getName] ni $clock_buffers} {
        continue
      }
      # A feed behind a clock gate keeps its leaves: the gate's output could
      # not drive the copies as well (143 ps at SS with two).
      set source [net_driver [[$feeder findITerm A] getNet]]
      if {$source eq "" || [[$source getMaster] getName] ni $clock_buffers} {
        continue
      }
      lassign [inst_centre $feeder] fx fy
      set far {}
      foreach leaf_driver $leaf_drivers {
        lassign [inst_centre $leaf_driver] x y
        if {abs($x - $fx) + abs($y - $fy) > $reach} {
          lappend far $leaf_driver
        }
      }
      if {[llength $far] < 2 || [llength $far] == [llength [$feed getITerms]] - 1} {
        continue
      }
      set copy [odb::dbInst_create $block [$feeder getMaster] "[$feeder getName]_far$copies"]
      set out [odb::dbNet_create $block "${feed_name}_far$copies"]
      $out setSigType CLOCK
      [$copy findITerm A] connect [[$feeder findITerm A] getNet]
      [$copy findITerm Y] connect $out
      set x_sum 0
      set y_sum 0
      foreach leaf_driver $far {
        set input [$leaf_driver findITerm A]
        $input disconnect
        $input connect $out
        lassign [inst_centre $leaf_driver] x y
        incr x_sum $x
        incr y_sum $y
      }
      $copy setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
      $copy setPlacementStatus PLACED
      puts "[$feeder getName]: [llength $far] of its bay leaves onto a copy, [$copy getName]"
      incr copies
    }
  }
}

# Lone clock buffers at the end of a long wire
# A clock buffer that drives a single clock buffer and is itself the single
# load of a net longer than clock_repeater_reach (the tree builder left one
# of the register file's gated branches so, 190 um from the spine into the
# bay, 87 ps at its input) moves halfway between its driver and its load.
if {[info exists clock_repeater_reach]} {
  set reach [expr {round($clock_repeater_reach * [$block getDbUnitsPerMicron])}]
  set repeaters 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
      continue
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [$in getSigType] ne "CLOCK"
        || [llength [$in getITerms]] != 2 || [llength [$out getITerms]] != 2} {
      continue
    }
    set driver [net_driver $in]
    set load ""
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {$driver eq "" || $load eq "" || [[$load getMaster] getName] ni $clock_buffers} {
      continue
    }
    lassign [inst_centre $driver] dx dy
    lassign [inst_centre $inst] x y
    if {abs($x - $dx) + abs($y - $dy) <= $reach} {
      continue
    }
    lassign [inst_centre $load] lx ly
    set box [$inst getBBox]
    $inst setLocation [expr {($dx + $lx) / 2 - [$box dx] / 2}] [expr {($dy + $ly) / 2 - [$box dy] / 2}]
    $inst setPlacementStatus PLACED
    puts "[$inst getName] moved halfway between [$driver getName] and [$load getName]"
    incr repeaters
  }
}
join_bay_group
detailed_placement

# Stronger drivers on long clock nets
# Dealing the egress bay's registers out by height leaves the tree above the
# leaves as built, and in the grade's layout one gated branch's buffer (a
# BUFx4) then drove leaf buffers at both ends of the bay, 150 um apart: 95 ps
# at SS, over the 80 ps clock-path limit. Every clock buffer whose net has a
# pin above clock_slew_upsize takes the strongest clock buffer.
estimate_parasitics -placement
set strongest [[ord::get_db] findMaster [lindex $clock_buffers end]]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    }
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers || $worst <= $clock_slew_upsize} {
    continue
  }
  if {[$driver getMaster] ne $strongest} {
    $driver swapMaster $strongest
    incr upsized
  }
}
puts "clock buffers upsized for slew: $upsized"
join_bay_group
detailed_placement

# Partitions' clock pins later
# The tree builder brings each partition's clock pin in early by the latency
# of the partition's latest register (its view's max_clock_tree_path), so the
# partitions' registers clock ahead of the spine's on average: in flat
# timing of the layout of commit 7d67625, 48.5 ps at SS and 30.0 ps at FF
# (run 040). Flat timing counts the input budgets from the mean arrival of
# all registers, which the partitions' set, and the weight-load inputs
# missed hold by 22.5 ps there. Each partition's clock pin takes the buffers
# named by partition_clock_delay in series, placed at its leaf buffer, after
# the tree is built.
if {[info exists partition_clock_delay] && [llength $partition_clock_delay]} {
  set db [ord::get_db]
  set delayed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set pin [$inst findITerm $clock_port]
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on the clock pin of [$inst getName]"
    }
    lassign [$driver getLocation] x y
    $pin disconnect
    set feed $net
    set index 0
    foreach name $partition_clock_delay {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "no cell $name"
      }
      set buffer [odb::dbInst_create $block $master "clkbuf_delay_[$inst getName]_$index"]
      set out [odb::dbNet_create $block "clknet_delay_[$inst getName]_$index"]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $out
      incr index
    }
    $pin connect $feed
    incr delayed
  }
  puts "partition clock pins delayed: $delayed, by [llength $partition_clock_delay] buffers each"
  join_bay_group
  detailed_placement
}

# West port registers' leaves higher in the tree
# The weight-load inputs keep a narrow window between hold at FF and setup
# at SS, since the tree builder clocked their port registers later than the
# mean at FF and earlier at SS, and each ps of hold padding at FF costs more
# than 2 ps at SS. Each leaf whose registers are mostly west port cells
# hangs west_clock_lift buffers higher, bypassing the tree builder's delay
# buffers, so that the port registers clock earlier at both corners.
if {[info exists west_clock_lift] && $west_clock_lift > 0} {
  set lifted {}
  set lifted_feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver ""
    set sinks 0
    set west 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      incr sinks
      foreach pattern $west_port_cells {
        if {[string match $pattern [$inst getName]]} {
          incr west
          break
        }
      }
    }
    if {$driver eq "" || !$sinks || 2 * $west < $sinks} {
      continue
    }
    set input [$driver findITerm A]
    set feed [$input getNet]
    for {set level 0} {$level < $west_clock_lift} {incr level} {
      set upper ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set upper [$iterm getInst]
        }
      }
      if {$upper eq "" || [$upper findITerm A] eq "NULL"} {
        error "leaf [$net getName] cannot be lifted $west_clock_lift levels"
      }
      set feed [[$upper findITerm A] getNet]
    }
    $input disconnect
    $input connect $feed
    lappend lifted "[$net getName] ($west of $sinks) onto [$feed getName]"
    lappend lifted_feeds $feed
  }
  puts "west leaves lifted $west_clock_lift levels: [llength $lifted]"
  foreach line $lifted {
    puts "  $line"
  }

  # The lifted leaves stand far from their new feed, whose BUFx4 reached
  # 84 ps at SS at five of them, so each such feed takes the strongest clock
  # buffer.
  set strongest [[ord::get_db] findMaster [lindex $clock_buffers end]]
  foreach feed [lsort -unique $lifted_feeds] {
    set upper [net_driver $feed]
    if {$upper ne "" && [[$upper getMaster] getName] in $clock_buffers && [$upper getMaster] ne $strongest} {
      $upper swapMaster $strongest
      puts "  [$upper getName] upsized for its lifted leaves"
    }
  }
  join_bay_group
  detailed_placement
}
