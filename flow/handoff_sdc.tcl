# Constraints of one mode and corner with the port budgets resolved, for the hand-off
source [file join [file dirname [info script]] common.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(SDC_OUT)

# Signed-off layout at one corner
read_libraries
read_physical
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF_FILE)

# The constraints set each port budget against the register nearest the
# mean clock arrival, which they look for only once the tree is marked as
# built. They read the mode from SIGNOFF_MODE, as in sign-off.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  source $sdc
}
set_propagated_clock [all_clocks]

set written $out.timer
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

# A budget without a reference pin counts from the ideal clock edge, which
# is not what sign-off timed.
set delays 0
foreach line [split $body \n] {
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr delays
    if {[string first -reference_pin $line] < 0} {
      puts stderr "handoff_sdc: no reference pin in: $line"
      exit 1
    }
  }
}
if {$delays == 0} {
  puts stderr "handoff_sdc: no port delay written"
  exit 1
}

set stream [open $out w]
puts $stream "# $::env(DESIGN_NAME) constraints, mode $mode, $corner corner, with the port budgets resolved"
puts $stream "# against the signed-off layout (times in ps, capacitances in fF)"
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $body
close $stream
puts "$out: $delays port delays"
