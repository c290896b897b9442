# demap_layer fill, final database and netlist, extracted timing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

# Picture of the routed partition
# Only the open tool draws, and it reads the layout as DEF.
if {[info exists ::env(IMAGE_FILE)]} {
  read_physical
  read_def $::env(RESULTS_DIR)/final.def
  save_image -width 620 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Blockages false} \
    -display_option {Blockages/Placement false} \
    $::env(IMAGE_FILE)
  exit
}

set reports $::env(REPORTS_DIR)
file mkdir $reports

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/8_route.odb

# Fill
# Fillers and decap went in ahead of the detailed route. Only plain fillers
# close any gap that the post-route repair left, since the decap cells carry
# M1 shapes that can come too close to the routed pin access.
filler_placement $fill_cells
global_connect
check_placement -verbose
report_decap $::env(REPORTS_DIR)/decap_final.txt

# Final views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v

# Extracted timing in both modes
if {[info exists extract_from_def] && $extract_from_def} {
  set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/final.def
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/final.spef
  exec openroad -threads 4 -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] \
    >@ stdout 2>@ stderr
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/final.spef
}
read_spef $::env(RESULTS_DIR)/final.spef

set ::clock_tree_built 1
set summary [open $reports/final_timing.txt w]
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  foreach corner {slow fast} {
    puts $summary [format "%s %s setup_ns %.3f hold_ns %.3f tns_ns %.3f" $mode $corner \
      [expr {[sta::worst_slack -max -corner $corner] / 1000.0}] \
      [expr {[sta::worst_slack -min -corner $corner] / 1000.0}] \
      [expr {[sta::total_negative_slack -max -corner $corner] / 1000.0}]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/final_setup_${mode}_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/final_hold_${mode}_$corner.rpt
    report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators \
      > $reports/final_electrical_${mode}_$corner.rpt
  }
}
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > $reports/final_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 > $reports/final_latency_$corner.rpt
}
close $summary
