# Worst setup slack by path class of a stage, at the slow corner, with the
# count of ends within 200 ps and of those that fail
# STAGE (a database name in RESULTS_DIR) and CLASS_REPORT come from the
# environment. Parasitics are estimated from placement or global route, or
# read from SPEF_FILE where one is given.
source [file join [file dirname [info script]] .. flow common.tcl]

load_stage $::env(STAGE)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_constraints
} elseif {$::env(STAGE) in {7_global_route 8_route}} {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# class of a path, from its start and end names: ports, SRAMs, the step
# loop, the partitions' pins at the top, else the unit of the end
proc path_class {from to} {
  if {![string match */* $from]} { return "input pins" }
  if {![string match */* $to]} { return "output pins" }
  if {[string match {u_back.u_quantizer.step*} $to]} { return "step loop" }
  if {[regexp {u_mem/(addr_in|wd_in|we_in|ce_in|w_mask_in)} $to]} { return "SRAM writes and addresses" }
  if {[regexp {u_mem/clk$} $from]} { return "SRAM reads" }
  if {[regexp {^u_layer[0-7]/} $to]} { return "into partitions" }
  if {[regexp {^u_layer[0-7]/} $from]} { return "out of partitions" }
  foreach unit {u_back.u_demapper u_back.u_quantizer u_back.u_packer u_back.u_out_fifo u_back.u_thresholds} {
    if {[string match "${unit}.*" $to]} { return $unit }
  }
  set unit [lindex [split $to "./"] 0]
  if {![string match u_* $unit]} {
    return "registers of the level"
  }
  return $unit
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200]
set worst [dict create]
set count [dict create]
set failing [dict create]
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $from $to]
  dict incr count $class
  if {$slack < 0} {
    dict incr failing $class
  } elseif {![dict exists $failing $class]} {
    dict set failing $class 0
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $from $to]
  }
}
# The step loop ends whatever its slack, since it is reported beside the
# other grade's
set step_ends [get_pins -quiet {u_back.u_quantizer.step*/D}]
if {[llength $step_ends]} {
  set path [lindex [find_timing_paths -to $step_ends -path_delay max -group_path_count 1] 0]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict set worst "step loop" [list $slack $from $to]
  dict set count "step loop" [llength $step_ends]
  dict set failing "step loop" [expr {$slack < 0}]
}

set out [open $::env(CLASS_REPORT) w]
puts $out [format "%-28s %9s %6s %7s  %s" class slack_ps ends failing "worst path"]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack from to
  puts $out [format "%-28s %9.1f %6d %7d  %s -> %s" $class $slack [dict get $count $class] [dict get $failing $class] $from $to]
}
close $out

# the worst path of each class in full
if {[info exists ::env(CLASS_DETAIL)]} {
  set detail [open $::env(CLASS_DETAIL) w]
  close $detail
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack from to
    set from_object [expr {[string match */* $from] ? [get_pins $from] : [get_ports $from]}]
    set to_object [expr {[string match */* $to] ? [get_pins $to] : [get_ports $to]}]
    set detail [open $::env(CLASS_DETAIL) a]
    puts $detail "== $class"
    close $detail
    report_checks -from $from_object -to $to_object -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(CLASS_DETAIL)
  }
}
