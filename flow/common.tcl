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
