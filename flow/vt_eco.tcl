# Last setup misses of a speed grade, by threshold swaps on the final parasitics
#
# The repair after the detailed route reads the router's own extraction,
# which at 833 ps stood up to 6 ps on either side of the extraction of the
# final DEF that sign-off reads. The final database is timed once more on
# that extraction (final.spef), and the cells on paths that miss setup or
# keep less than eco_setup_margin take faster threshold flavours. A swap
# keeps the cell's footprint and pins, so every route and the parasitics
# stand. The stage fails if hold then misses at the fast corner.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL)_settings.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/final.odb
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_constraints

proc corner_slacks {} {
  format "setup %.1f ps, hold %.1f ps, tns %.1f ps" [sta::worst_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -max -corner slow]
}
set before [corner_slacks]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -setup_margin $eco_setup_margin

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set after [corner_slacks]
puts "threshold swaps: $swapped cells; before $before; after $after"
if {[sta::worst_slack -min -corner fast] < 0} {
  error "hold misses after the threshold swaps ($after)"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $physical_cells $results/final.v

# Final timing in both modes, as the finish stage reports it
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
  }
}
close $summary
set log [open $reports/vt_eco.txt w]
puts $log "threshold swaps: $swapped cells"
puts $log "func before: $before"
puts $log "func after: $after"
close $log
