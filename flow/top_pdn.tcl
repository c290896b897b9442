# demap_top taps and power grid on M7 to M9, dropping to the partitions' M6 straps
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

load_stage 2_scan_swap

set block [ord::get_db_block]

# Taps
# The rows next to the partitions go. The rails on the outer edges of the
# first ones would lie on the partitions' M1 and M2 obstructions, and the
# partitions' pins, packed two tracks apart along their edges, need the
# lower layers there for their wires to turn into the spine. These rows
# also keep a channel's width from the partitions' sides, since their rails
# would end against the partitions closer than the end-of-line rule allows,
# and the short pieces left in the channels go.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $channel -halo_width_y [expr {$pin_edge_rows * $row_height}] -row_min_width [expr {3 * $channel}]

# Repeater stations
# Their rows are shorter than tapcell keeps, so each gets its tap here, at
# its west end. The rows keep the core's alternation of orientations.
set site [[lindex [$block getRows] 0] getSite]
set tap [[ord::get_db] findMaster $tap_master]
set core_bottom [[$block getCoreArea] yMin]
foreach station [repeater_stations] {
  dict with station {}
  for {set y $y_low} {$y < $y_high} {incr y [$site getHeight]} {
    set orient [expr {(($y - $core_bottom) / [$site getHeight]) % 2 ? "MX" : "R0"}]
    set name station_row_${layer}_${channel}_[expr {($y - $y_low) / [$site getHeight]}]
    odb::dbRow_create $block $name $site $x_low $y $orient HORIZONTAL \
      [expr {($x_high - $x_low) / [$site getWidth]}] [$site getWidth]
    set cell [odb::dbInst_create $block $tap TAP_$name]
    $cell setOrient $orient
    $cell setLocation $x_low $y
    $cell setPlacementStatus FIRM
  }
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and mesh
# The spine's rails rise straight to the M7 straps through via stacks, and
# every stack closes an M4 and an M6 track to the spine's buses. The stacks
# are kept two cuts wide and on the routing tracks, so each closes one track
# and not two, and VDD and VSS straps stand half a pitch apart, so that no
# column of the spine loses the tracks of both rails. M8 and M9 form the
# mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$spine_strap_pitch / 2 - $m7_strap_width}] \
  -pitch $spine_strap_pitch -offset [expr {$spine_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch -max_columns 2 -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions
# Their supply pins are the M6 straps. Over each partition M7 straps of its
# own, closer than the spine's, cross them and carry their current up to M8.
define_pdn_grid -name partitions -macro -cells $partition_master -halo 0
add_pdn_stripe -grid partitions -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
