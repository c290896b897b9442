# Metal revision, last step: the spliced layout read back, its database,
# netlist and parasitics written, and its timing reported as the base's is
source [file join [file dirname [info script]] common.tcl]
set level $::env(METAL_LEVEL)
source [file join [file dirname [info script]] ${level}_settings.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_physical
read_def $results/final.def

# The cells of the base stay where they are, fillers and decap included.
check_placement -verbose
if {[check_antennas -report_file $reports/metal_antenna.rpt]} {
  error "antenna violations (metal_antenna.rpt)"
}

write_db $results/final.odb
write_verilog -remove_cells $physical_cells $results/final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef $results/final.spef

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
close $summary

# Paths through the fix
set out [open $reports/metal_paths.rpt w]
close $out
set nets [open $reports/metal_nets.txt]
set pins {}
while {[gets $nets line] >= 0} {
  lassign $line name status
  foreach pin [lrange $line 2 end] {
    lappend pins $pin
  }
}
close $nets
set ::env(SIGNOFF_MODE) func
read_constraints
foreach corner {slow fast} {
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  foreach pin [lsort -unique $pins] {
    set found [get_pins -quiet $pin]
    if {[llength $found] && [get_property $found direction] eq "input"} {
      report_checks -through $found -path_delay $delay -corner $corner -format end -digits 1 >> $reports/metal_paths.rpt
    }
  }
}
