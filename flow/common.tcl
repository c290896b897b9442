# Loading and saving shared by the layout stages

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::dont_use]} {
    set_dont_use $::dont_use
  }
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_libraries
  read_constraints
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Plain flops and their scan twins. A flop with a true output (DFFHQx4) has a
# twin with QN only, so its swap needs an inverter.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN?(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}${drive}_$suffix
  }
  return ""
}

proc has_true_output {master_name} {
  regexp {^DFF[HL]Qx\d+_} $master_name
}

proc inverter_for {master_name} {
  regexp {_(ASAP7_75t_\w+)$} $master_name -> suffix
  return INVx2_$suffix
}

# Repeater stations of the top: one for each layer of the three west columns
# in each channel east of it and in the gap before the egress bay, on the
# rows of the layer's free band and a few more above and below it. Each is a
# dict of the layer, the channel and the station's box in dbu, the box
# inset from the partitions and on the site grid.
proc repeater_stations {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set inset [dbu $::station_inset]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      regexp {(\d+)$} [$inst getName] -> layer
      dict set partitions $layer [$inst getBBox]
    }
  }
  set columns [lsort -integer -unique [lmap {layer box} $partitions { $box xMin }]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [$core yMin]} {
      set bay_left [[$row getBBox] xMin]
    }
  }
  set stations {}
  dict for {layer box} $partitions {
    set column [lsearch $columns [$box xMin]]
    if {$column == [llength $columns] - 1} {
      continue
    }
    set band [expr {3 * $column + $::free_band_phase}]
    set band_height [expr {[$box dy] / $::partition_bands}]
    if {$layer < 4} {
      set low [expr {[$box yMin] + $band * $band_height}]
    } else {
      set low [expr {[$box yMax] - ($band + 1) * $band_height}]
    }
    set extra [expr {$::station_extra_rows * $row_height}]
    for {set channel [expr {$column + 1}]} {$channel <= [llength $columns]} {incr channel} {
      set left [expr {[lindex $columns [expr {$channel - 1}]] + [$box dx] + $inset}]
      if {$channel < [llength $columns]} {
        set right [expr {[lindex $columns $channel] - $inset}]
      } else {
        set right [expr {$bay_left - $inset}]
      }
      set left [expr {[$core xMin] + int(ceil(($left - [$core xMin]) / double($site_width))) * $site_width}]
      set sites [expr {($right - $left) / $site_width}]
      lappend stations [dict create layer $layer channel $channel band $band \
        x_low $left x_high [expr {$left + $sites * $site_width}] \
        y_low [expr {$low - $extra}] y_high [expr {$low + $band_height + $extra}]]
    }
  }
  return $stations
}

# Cells that repair or the tree builder put into the egress bay join its
# group before legalisation. Left out, the detailed placer moved such cells
# out of the bay's region, one clock buffer 75 um away from its registers.
proc join_bay_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup egress_bay]
  if {$group eq "NULL"} {
    return
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "egress bay: $joined cells joined its group"
}

# Decap before detailed routing
# The core is cut into square bins, ranked by the registers in each and by
# the clock buffers, which count for a full leaf of registers each. The free
# sites of the best bins are filled, up to a share of each bin's free width,
# until the target capacitance is met. areas lists the boxes that may take
# decap (all of the core if empty; a bin is cut to the first that it
# meets), keepouts those that may not, in um.
proc place_decap {target_ff areas keepouts report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set bin [dbu $::decap_bin]
  set to_box {{box} { lmap value $box { dbu $value } }}

  # Cells by row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken {}
  set scores {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set weight 0
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      set weight 1
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set weight $::clock_cluster_size
        }
      }
    }
    if {$weight} {
      lassign [$inst getLocation] x y
      set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
      dict incr scores $key $weight
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach box $keepouts {
    lassign [apply $to_box $box] x0 y0 x1 y1
    dict for {y spans} $rows {
      if {$y + $row_height > $y0 && $y < $y1} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
  set allowed [lmap box $areas { apply $to_box $box }]

  # Masters, largest first
  set masters {}
  foreach {name cap} $::decap_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "decap cell $name not in the libraries"
    }
    lappend masters [list $master [$master getWidth] $cap]
  }
  set masters [lsort -integer -decreasing -index 1 $masters]
  set narrowest [lindex $masters end 1]

  # Fill the best bins first
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $scores]
  set placed 0
  set total 0.0
  set count {}
  set bins_used 0
  foreach {key score} $ranked {
    if {$total >= $target_ff} {
      break
    }
    lassign $key bin_x bin_y
    set x0 [expr {[$core xMin] + $bin_x * $bin}]
    set y0 [expr {[$core yMin] + $bin_y * $bin}]
    set x1 [expr {$x0 + $bin}]
    set y1 [expr {$y0 + $bin}]
    if {[llength $allowed]} {
      set clipped {}
      foreach box $allowed {
        lassign $box ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
          set clipped [list [expr {max($x0, $ax0)}] [expr {max($y0, $ay0)}] \
            [expr {min($x1, $ax1)}] [expr {min($y1, $ay1)}]]
          break
        }
      }
      if {![llength $clipped]} {
        continue
      }
      lassign $clipped x0 y0 x1 y1
    }

    # Free gaps of the bin's rows
    set gaps {}
    set free 0
    dict for {y spans} $rows {
      if {$y < $y0 || $y + $row_height > $y1} {
        continue
      }
      set cells [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
      foreach span $spans {
        lassign $span row_x0 row_x1 site_width orient
        set cursor [expr {max($row_x0, $x0)}]
        set cursor [expr {$row_x0 + (($cursor - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set end [expr {min($row_x1, $x1)}]
        foreach cell [concat $cells [list [list $end $end]]] {
          lassign $cell cell_x0 cell_x1
          if {$cell_x1 <= $cursor} {
            continue
          }
          set gap_end [expr {min($cell_x0, $end)}]
          set gap_end [expr {$row_x0 + (($gap_end - $row_x0) / $site_width) * $site_width}]
          if {$gap_end - $cursor >= $narrowest} {
            lappend gaps [list $y $cursor $gap_end $orient]
            incr free [expr {$gap_end - $cursor}]
          }
          set cursor [expr {max($cursor, $cell_x1)}]
          set cursor [expr {$row_x0 + (($cursor - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
          if {$cursor >= $end} {
            break
          }
        }
      }
    }

    # Decap into the gaps, up to the share of the free width
    set budget [expr {int($free * $::decap_share)}]
    if {$budget < $narrowest} {
      continue
    }
    incr bins_used
    foreach gap $gaps {
      lassign $gap y cursor gap_end orient
      foreach entry $masters {
        lassign $entry master width cap
        while {$cursor + $width <= $gap_end && $width <= $budget && $total < $target_ff} {
          set inst [odb::dbInst_create $block $master decap_$placed]
          $inst setOrient $orient
          $inst setLocation $cursor $y
          $inst setPlacementStatus PLACED
          incr placed
          incr cursor $width
          incr budget -$width
          set total [expr {$total + $cap}]
          dict incr count [$master getName]
        }
      }
      if {$budget < $narrowest || $total >= $target_ff} {
        break
      }
    }
  }

  set file [open $report w]
  puts $file [format "decap %d cells %.1f pF in %d bins (target %.1f pF)" $placed [expr {$total / 1000.0}] \
    $bins_used [expr {$target_ff / 1000.0}]]
  dict for {name number} $count {
    puts $file "$name $number"
  }
  close $file
  puts [format "decap: %d cells, %.1f pF in %d bins" $placed [expr {$total / 1000.0}] $bins_used]
  if {$total < $target_ff} {
    error [format "decap: %.1f pF placed, below the target of %.1f pF" [expr {$total / 1000.0}] \
      [expr {$target_ff / 1000.0}]]
  }
}

# Decap in the final layout, with its capacitance
proc report_decap {report} {
  set count 0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::decap_cells $name]} {
      incr count
      set total [expr {$total + [dict get $::decap_cells $name]}]
    }
  }
  set file [open $report w]
  puts $file [format "decap %d cells %.1f pF" $count [expr {$total / 1000.0}]]
  close $file
  puts [format "decap in the final layout: %d cells, %.1f pF" $count [expr {$total / 1000.0}]]
}
