# demap_layer taps and power grid up to M6
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

load_stage 2_scan_swap

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reach of the taps
# A cell's two wells run along its own row and are shared with the rows
# above and below, so the sites of each row are measured against the taps
# of that row and of its neighbours on both sides.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set worst_reach 0
foreach row $rows {
  lassign $row y left right
  foreach side [list [expr {$y - $row_pitch}] [expr {$y + $row_pitch}]] {
    set near {}
    foreach key [list $y $side] {
      if {[dict exists $taps $key]} {
        lappend near {*}[dict get $taps $key]
      }
    }
    set near [lsort -integer [lmap tap $near {
      if {$tap < $left || $tap > $right} continue
      set tap
    }]]
    if {![llength $near]} {
      set worst_reach [expr {max($worst_reach, $right - $left)}]
      continue
    }
    set reach [expr {max([lindex $near 0] - $left, $right - [lindex $near end])}]
    foreach before [lrange $near 0 end-1] after [lrange $near 1 end] {
      set reach [expr {max($reach, ($after - $before) / 2)}]
    }
    set worst_reach [expr {max($worst_reach, $reach)}]
  }
}
puts [format "taps: %d rows, farthest site %.2f um from a tap" [llength $rows] [microns $worst_reach]]
if {[microns $worst_reach] > $tap_limit} {
  error "a site lies beyond the tap reach of $tap_limit um"
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 bands
# The die is cut into band_count horizontal bands. Every third band, from
# free_band_phase on, carries neither straps nor wires of the partition, so
# the top can run its buses over it. Each other band gets one strap pair.
set die [$block getDieArea]
set die_height [microns [$die dy]]
set band_height [expr {$die_height / $band_count}]
set pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set core_bottom [microns [[$block getCoreArea] yMin]]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
for {set band 0} {$band < 3} {incr band} {
  if {$band == $free_band_phase} {
    continue
  }
  set offset [expr {$band * $band_height + ($band_height - $pair_height) / 2 - $core_bottom}]
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch [expr {3 * $band_height}] -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, met by the M5 straps. The
# SRAM draws its current through these straps alone, so they stand much
# closer than those of the core.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Free bands closed to the partition's own M6 wires
set m6 [$tech findLayer M6]
for {set band $free_band_phase} {$band < $band_count} {incr band 3} {
  odb::dbObstruction_create $block $m6 [$die xMin] [dbu [expr {$band * $band_height}]] \
    [$die xMax] [dbu [expr {($band + 1) * $band_height}]]
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
