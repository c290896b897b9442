# Timing of the partition before and after the ECO, with the step loop apart
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set out $::env(TIMING_OUT)
file mkdir [file dirname $out]

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_DB)

# The routed layouts come with their extracted parasitics, and the placed
# dry run is timed on estimates with ideal clocks.
set spef [file rootname $::env(TIMING_DB)].spef
set ::clock_tree_built [file exists $spef]
read_constraints
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set step_pins {}
foreach pattern $eco_loop {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend step_pins $pin
    }
  }
}

proc step_slack {pins delay corner} {
  set ends [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
  expr {[[lindex $ends 0] slack] * 1e9}
}

set summary [open $out.txt w]
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  foreach corner {slow fast} {
    puts $summary [format "%s %s setup_ns %.3f hold_ns %.3f tns_ns %.3f step_setup_ns %.3f step_hold_ns %.3f" \
      $mode $corner \
      [expr {[sta::worst_slack -max -corner $corner] / 1000.0}] \
      [expr {[sta::worst_slack -min -corner $corner] / 1000.0}] \
      [expr {[sta::total_negative_slack -max -corner $corner] / 1000.0}] \
      [step_slack $step_pins max $corner] [step_slack $step_pins min $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > ${out}_setup_${mode}_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > ${out}_hold_${mode}_$corner.rpt
    report_checks -path_delay max -corner $corner -to $step_pins -fields {slew cap fanout} -digits 1 \
      > ${out}_step_${mode}_$corner.rpt
    report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators \
      > ${out}_electrical_${mode}_$corner.rpt
  }
}
close $summary
