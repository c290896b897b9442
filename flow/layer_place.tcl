# demap_layer placement with ideal clocks
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

load_stage 4_scan_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# SRAMs back to back
# The floorplan snaps every SRAM to the site grid, which leaves u_wt2 20 nm
# clear of u_wt1. Their M4 obstructions then break the wide-metal spacing,
# which the router reports and cannot mend, so the eastern one is slid west
# to abut.
set block [ord::get_db_block]
set srams [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  list $inst [[$inst getBBox] xMin]
}]]
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  set west [lindex $west 0]
  set east [lindex $east 0]
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {$gap > 0 && $gap < [dbu $sram_abut_gap]} {
    lassign [$east getLocation] x y
    set status [$east getPlacementStatus]
    $east setPlacementStatus PLACED
    $east setLocation [expr {$x - $gap}] $y
    $east setPlacementStatus $status
    puts "[$east getName] moved [microns $gap] um west to abut [$west getName]"
  }
}

# Global placement
global_placement -timing_driven -skip_initial_place -density $place_density

# Electrical repair
# The test controls are held by case analysis, which hides their fanout from
# repair, so the case is lifted while it runs and scan_en gets its buffer tree.
estimate_parasitics -placement
set held {}
foreach port [get_ports [list $scan_enable_port $test_mode_port]] {
  lappend held $port [sta::pin_case_logic_value [sta::get_port_pin $port]]
  unset_case_analysis $port
}
repair_design
foreach {port value} $held {
  set_case_analysis $value $port
}

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

global_connect
save_stage 5_place
write_verilog $::env(RESULTS_DIR)/5_place.v

# Abstract for the top
# The top sees the partition closed on M1 to M5 and on the M6 bands that
# carry straps, and open on the free bands. The band obstructions that keep
# the partition's own wires out are swapped for these in the abstract only,
# after the stage is saved.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set band_height [expr {[$die dy] / $band_count}]
for {set band 0} {$band < $band_count} {incr band} {
  if {$band % 3 != $free_band_phase} {
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [expr {$band * $band_height}] \
      [$die xMax] [expr {($band + 1) * $band_height}]
  }
}
write_abstract_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
