# Spare cell clusters for metal-only fixes

# Row points of the regions (boxes in um) that no macro covers, every step um
proc spare_row_points {regions step} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set boxes [lmap region $regions { lmap value $region { dbu $value } }]
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [dbu $step]} {
      set inside 0
      foreach region $boxes {
        lassign $region x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          set inside 1
          break
        }
      }
      foreach macro $macros {
        if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
          set inside 0
          break
        }
      }
      if {$inside} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc spare_nearest {points x y} {
  set best ""
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr {hypot($point_x - $x, $point_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Largest distance from a point to its nearest centre, and that point
proc spare_reach {points centres} {
  set worst -1
  set worst_point {}
  foreach point $points {
    lassign $point x y
    set nearest ""
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  list $worst $worst_point
}

# Cluster centres
# A grid of the given pitch over each region, each centre moved onto the
# nearest free row point. Points that are still farther than the reach get
# a centre of their own, the farthest first.
proc spare_centres {regions points pitch reach} {
  set centres {}
  foreach region $regions {
    lassign $region x_low y_low x_high y_high
    set columns [expr {max(1, int(ceil(($x_high - $x_low) / $pitch)))}]
    set rows [expr {max(1, int(ceil(($y_high - $y_low) / $pitch)))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_low + ($column + 0.5) * ($x_high - $x_low) / $columns}]
        set y [expr {$y_low + ($row + 0.5) * ($y_high - $y_low) / $rows}]
        set inside [lmap point $points {
          lassign $point point_x point_y
          if {$point_x < [dbu $x_low] || $point_x > [dbu $x_high] || $point_y < [dbu $y_low] || $point_y > [dbu $y_high]} continue
          set point
        }]
        if {[llength $inside]} {
          lappend centres [spare_nearest $inside [dbu $x] [dbu $y]]
        }
      }
    }
  }
  while 1 {
    lassign [spare_reach $points $centres] worst point
    if {$worst <= [dbu $reach]} {
      break
    }
    lappend centres $point
  }
  return $centres
}

# Busy x intervals of a row
# Placed cells and hard blockages. Soft ones, which keep logic out of the
# SRAMs' pin channels, may take a cluster, since the channels' rows would
# otherwise lie too far from any.
proc spare_row_busy {row} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set busy {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend busy [list [$other xMin] [$other xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set other [$blockage getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend busy [list [$other xMin] [$other xMax]]
    }
  }
  lsort -integer -index 0 $busy
}

proc spare_fit {row busy x width} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / double($site_width))) * $site_width}]
  foreach interval $busy {
    lassign $interval low high
    if {$x < $high && $x + $width > $low} {
      set x [expr {[$box xMin] + int(ceil(($high - [$box xMin]) / double($site_width))) * $site_width}]
    }
  }
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return ""
  }
  return $x
}

# Clusters
# Each cluster takes the mix, packed around its centre over the nearest
# rows. Every input of a logic cell and the D input of every flop goes to a
# tie-low cell of the cluster, at most tie_fanout pins each, and one
# tie-high cell stands by with its output open. The flops' clock and scan
# enable are connected here, and the chains reach them at stitching.
proc insert_spares {centres mix tie_fanout cluster_rows clock_net scan_enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
  set rows [$block getRows]
  set cluster 0
  set inserted {}
  foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lassign $centre centre_x centre_y
    set prefix [format spare_c%02d $cluster]

    # Cells of the cluster
    set cells {}
    set widths 0
    foreach {master_name count} $mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      set kind [string tolower [lindex [split $master_name _] 0]]
      regsub {x[0-9p]+$} $kind {} kind
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master ${prefix}_$kind$index]
        incr widths [$master getWidth]
      }
    }
    set input_count 0
    foreach entry $cells {
      foreach mterm [[lindex $entry 0] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
          incr input_count
        }
      }
    }
    for {set index 0} {$index < ($input_count + $tie_fanout - 1) / $tie_fanout} {incr index} {
      lappend cells [list $tie_low ${prefix}_tielo$index]
      incr widths [$tie_low getWidth]
    }
    lappend cells [list $tie_high ${prefix}_tiehi0]
    incr widths [$tie_high getWidth]

    # Rows nearest the centre
    set near [lrange [lsort -integer -index 1 [lmap row $rows {
      set box [$row getBBox]
      if {$centre_x < [$box xMin] || $centre_x > [$box xMax]} continue
      list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    }]] 0 [expr {2 * $cluster_rows - 1}]]
    set cursor {}
    set busy {}
    foreach entry $near {
      set row [lindex $entry 0]
      dict set cursor $row [expr {$centre_x - $widths / $cluster_rows / 2}]
      dict set busy $row [spare_row_busy $row]
    }

    # Placement, each cell where it lands nearest the centre
    foreach entry $cells {
      lassign $entry master name
      set best ""
      foreach near_entry $near {
        lassign $near_entry row offset
        set x [spare_fit $row [dict get $busy $row] [dict get $cursor $row] [$master getWidth]]
        if {$x eq ""} {
          continue
        }
        set cost [expr {abs($x + [$master getWidth] / 2 - $centre_x) + 2 * $offset}]
        if {$best eq "" || $cost < $best_cost} {
          set best $row
          set best_x $x
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        error "$name: no room near [microns $centre_x] [microns $centre_y] um"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$best getOrient]
      $inst setLocation $best_x [[$best getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict set cursor $best [expr {$best_x + [$master getWidth]}]
      dict lappend busy $best [list $best_x [expr {$best_x + [$master getWidth]}]]
      dict set busy $best [lsort -integer -index 0 [dict get $busy $best]]
      lappend inserted $inst
    }

    # Ties
    set ties [lmap inst $inserted {
      if {![string match ${prefix}_tielo* [$inst getName]]} continue
      set net [odb::dbNet_create $block [string map {_tielo _tie} [$inst getName]]]
      [$inst findITerm L] connect $net
      set net
    }]
    set pins 0
    foreach inst $inserted {
      if {![string match ${prefix}_* [$inst getName]] || [string match ${prefix}_tie* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable_net }
          SI { }
          default {
            $iterm connect [lindex $ties [expr {$pins / $tie_fanout}]]
            incr pins
          }
        }
      }
    }
    foreach net $ties {
      $net setDoNotTouch 1
    }
    puts [format "%s: %d cells around %.1f %.1f um" $prefix \
      [llength [lmap inst $inserted { if {![string match ${prefix}_* [$inst getName]]} continue; set inst }]] \
      [microns $centre_x] [microns $centre_y]]
    incr cluster
  }

  # Flops stay free for the tree and the chains, and are fixed in place.
  foreach inst $inserted {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $inserted
}
