# demap_top floorplan: eight partitions around the spine, and the top's pins
source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Outline
# Two rows of four partitions with plain channels between them, and the
# spine between the rows. The spine height is a first figure, to be set from
# the count of buses that stay in it once the top is routed.
set partition_master demap_layer
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set core_margin 1.08
set channel 4.32
set spine_height 12.96

set die_width [expr {2 * $core_margin + 4 * $partition_width + 3 * $channel}]
set die_height [expr {2 * $core_margin + 2 * $partition_height + $spine_height}]
puts [format "outline: partition %.2f x %.2f um, die %.2f x %.2f um, channels %.2f um, spine %.2f um" \
  $partition_width $partition_height $die_width $die_height $channel $spine_height]

set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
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
  set x [expr {$core_margin + ($layer % 4) * ($partition_width + $channel)}]
  if {$layer < 4} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
}

# Channels
# The channels are too narrow for tapped rows, so they take no cells. The
# top's logic stays in the spine.
for {set column 1} {$column < 4} {incr column} {
  set left [expr {$core_margin + $column * $partition_width + ($column - 1) * $channel}]
  set right [expr {$left + $channel}]
  create_blockage -region [list $left $core_margin $right $spine_bottom]
  create_blockage -region [list $left $spine_top $right [expr {$die_height - $core_margin}]]
}

# Pins
# Beam samples and weight load enter the spine from the west and egress
# leaves it to the east. APB, clocks, resets and test are on the south edge,
# the core clock at its middle, and rise to the spine on M7.
set center [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {bs_* wl_*}] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports {eg_*}] -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports {clk}] -region bottom:[expr {$center - 0.5}]-[expr {$center + 0.5}]
set_io_pin_constraint -pin_names [get_ports {p* rst_n scan_* test_mode}] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 1 -min_distance_in_tracks -corner_avoidance 10 \
  -exclude top:*

save_stage 1_floorplan
