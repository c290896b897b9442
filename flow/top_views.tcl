# demap_top views for the chip: abstract, or the timing model of one corner
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

# The ECO revision has no database of its own, since its top is a copy of the
# base layout. It is read from its DEF, so that the ECO partition's abstract
# stands under the eight instances.
proc read_layout {} {
  if {[info exists ::env(TOP_DEF)]} {
    read_physical
    read_def $::env(TOP_DEF)
  } else {
    read_db $::env(RESULTS_DIR)/final.odb
  }
}

# Abstract
# Every layer that the top uses is closed over the whole die, pins aside.
# The chip reaches the block only at its pins and M9 straps.
if {$view eq "lef"} {
  read_layout
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  exit
}

# Timing model of one corner
# One corner's libraries and the partition's view of the same corner are
# loaded alone, because a second corner would lend its clock-to-output to
# every arc. The constraints leave out the port drivers and loads.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_layout
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)
foreach port [get_ports [list $scan_enable_port $test_mode_port]] {
  unset_case_analysis $port
}

write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$view.lib
