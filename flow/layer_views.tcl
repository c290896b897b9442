# demap_layer views for the top: abstract, or the timing model of one corner
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

# Abstract
# As for the placed abstract, the top sees M1 to M5 closed over the whole
# partition and M6 closed only over the bands that carry straps, so its buses
# can use the free bands. The band obstructions that kept the partition's own
# wires out are replaced in this session only.
if {$view eq "lef"} {
  read_db $::env(RESULTS_DIR)/final.odb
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
  write_abstract_lef $views/$::env(DESIGN_NAME).lef
  exit
}

# Timing model of one corner
# Only this corner's libraries are loaded, since with several the model
# takes the slow clock-to-output at every corner. The constraints leave out
# the port drivers, whose cell would count into every arc, and the test
# controls stay free so that their pins keep their arcs.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/final.spef
foreach port [get_ports [list $scan_enable_port $test_mode_port]] {
  unset_case_analysis $port
}

write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$view.lib
