# demap_top floorplan: eight partitions around the spine, and the top's pins
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Revision ties
# In a first trial, repair removed four of the tie-low cells together with
# the inverters that they fed, which left those bits with no cell to rewire,
# so each tie and its wire are kept from here on.
set revision_ties 0
foreach inst [$block getInsts] {
  if {![regexp {^u_regs\.g_revision\\?\[[0-9]+\\?\]\.u_tie\.u_(low|high)$} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_ties
}
if {$revision_ties != 16} {
  error "found $revision_ties revision tie cells, expected 16"
}

# Outline
# Two rows of four partitions with plain channels between them, and the
# spine between the rows. The spine height comes from the count of buses
# that stay in it, as the integration notes derive it.
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

# The partitions' pins lie on their own M5 tracks, so each column starts on
# a multiple of the M5 pitch, the next one up from its nominal place, and
# the channels come out a track or so narrower or wider than planned.
set pin_pitch [[[$db getTech] findLayer M5] getPitch]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set x [dbu [expr {$core_margin + $column * ($partition_width + $channel)}]]
  lappend columns [microns [expr {int(ceil($x / double($pin_pitch))) * $pin_pitch}]]
}
# The core ends on a whole site past the egress bay.
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set bay_x [expr {[lindex $columns end] + $partition_width + $bay_gap}]
set core_width [dbu [expr {$bay_x + $bay_width - $core_margin}]]
set core_width [microns [expr {int(ceil($core_width / double([$site getWidth]))) * [$site getWidth]}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {2 * $core_margin + 2 * $partition_height + $spine_height}]
puts [format "outline: partition %.3f x %.2f um, die %.3f x %.2f um, spine %.2f um, columns at %s um" \
  $partition_width $partition_height $die_width $die_height $spine_height [join $columns {, }]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)

# Partitions
# The north row stands upright and the south row is mirrored, so every pin
# edge faces the spine. Layer k is at column k mod 4, the lower four north.
set south_y $core_margin
set spine_bottom [expr {$south_y + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  $inst getName
}]]
if {[llength $partitions] != 8} {
  error "expected eight $partition_master instances, found [llength $partitions]"
}
foreach name $partitions {
  regexp {(\d+)$} $name -> layer
  set x [lindex $columns [expr {$layer % 4}]]
  if {$layer < 4} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
}

# Rows in the spine and the bay
# Outside the spine, rows stay only in the egress bay, and the top's other
# logic stays in the spine. The channels get rows only at the repeater
# stations, once the taps are placed.
set bay_left [dbu $bay_x]
set bay_left [expr {[dbu $core_margin] + int(ceil(($bay_left - [dbu $core_margin]) / double([$site getWidth]))) * [$site getWidth]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $spine_bottom] && [$box yMax] <= [dbu $spine_top]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set sites [expr {([$box xMax] - $bay_left) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $bay_left $y $orient HORIZONTAL $sites [$site getWidth]
}
puts "rows: [llength [$block getRows]], bay from [microns $bay_left] um"

# Pins
# Beam samples and weight load enter the spine from the west and egress
# leaves it to the east. APB, clocks, resets and test are on the south edge,
# the core clock at its middle, and rise to the spine on M7. Every pin
# stands where release 1.1 put it, since the chip's floorplan takes them
# from there. The pin placer assigns them from the netlist, and the top's
# next netlist moved 343 of the 404 by up to 199 um.
source [file join [file dirname [info script]] top_pins.tcl]
set tech [$db getTech]
foreach {name layer x_low y_low x_high y_high} $frozen_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
  $bpin setPlacementStatus PLACED
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# Steps of a speed grade other than 1.0 GHz
if {[info exists ::env(GRADE)]} {
  source [file join [file dirname [info script]] top_floorplan_$::env(GRADE).tcl]
}

save_stage 1_floorplan
