# Last setup and hold misses of a speed grade, by threshold swaps on the final parasitics
#
# The repair after the detailed route reads the router's own extraction,
# which at 833 ps stood up to 6 ps on either side of the extraction of the
# final DEF that sign-off reads. The final database is timed once more on
# that extraction (final.spef), and the cells on paths that miss setup or
# keep less than eco_setup_margin take faster threshold flavours; where
# eco_hold_margin is set, paths short of hold take slower ones. A swap
# keeps the cell's footprint and pins, so every route and the parasitics
# stand. The stage fails if hold then misses at the fast corner, or if a
# net lost its wires.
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

# Nets with detailed wires before the swaps, since a repair that is taken
# back can leave a net that it had changed without its wires.
set wired {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}

repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -setup_margin $eco_setup_margin

# Hold by threshold swaps
# The repair on the router's extraction pads hold one buffer at a time, a
# step of about 20 ps at FF and 45 ps at SS, and it read the hold of the
# top's west inputs up to 9 ps better than the final extraction does, so
# those inputs ended 2 to 5 ps over the hold limit with 30 ps of setup
# unused (run 040). Where eco_hold_margin is set, each path under that much
# hold slack at FF (the top's data inputs against the earlier reference of
# its repairs) takes a slower threshold flavour on one cell a round, SLVT to
# LVT to RVT, from its start, where setup through the cell keeps
# eco_setup_margin at SS. Input buffers and other cells under dont_touch
# keep theirs.
# The same swaps the other way mend setup where the repair above left a
# path under eco_setup_margin: a cell takes a faster flavour where hold
# through it keeps eco_hold_margin.
proc other_flavour {name direction} {
  set next [dict get {slower {SL L L R} faster {R L L SL}} $direction]
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour] && [dict exists $next $flavour]} {
    return "$base[dict get $next $flavour]"
  }
  return ""
}
# One swap on each path under the margin, a round at a time; a swap that
# takes the other check through the cell under its margin is taken back.
proc swap_round {check margin direction other other_margin} {
  set changed 0
  set corner [dict get {max slow min fast} $check]
  foreach end [find_timing_paths -path_delay $check -corner $corner -group_path_count 2000 -slack_max $margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} {
        continue
      }
      set master [get_property $inst ref_name]
      set target [other_flavour $master $direction]
      if {$target eq "" || ![llength [get_lib_cells -quiet */$target]]
          || [get_property $pin slack_$other] < $other_margin} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      if {[get_property $pin slack_$other] < $other_margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr changed
      break
    }
  }
  return $changed
}
set hold_swaps 0
set setup_swaps 0
if {[info exists eco_hold_margin]} {
  if {[info procs tighten_input_hold] ne ""} {
    tighten_input_hold
  }
  for {set round 0} {$round < 10} {incr round} {
    set hold_changed [swap_round min $eco_hold_margin slower max $eco_setup_margin]
    set setup_changed [swap_round max $eco_setup_margin faster min $eco_hold_margin]
    incr hold_swaps $hold_changed
    incr setup_swaps $setup_changed
    if {!$hold_changed && !$setup_changed} {
      break
    }
  }
  read_constraints
  puts "swaps to slower flavours for hold: $hold_swaps, to faster ones for setup: $setup_swaps"
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set after [corner_slacks]
puts "threshold swaps: $swapped cells; before $before; after $after"
set bare {}
foreach name $wired {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend bare $name
  }
}
if {!$swapped} {
  # Nothing swapped: the finish stage's database and reports stand as
  # written, whatever the repair that was taken back left in this session.
  puts "no threshold swaps: the finish stage's database stands ([llength $bare] nets unwired in this session)"
  set log [open $reports/vt_eco.txt w]
  puts $log "threshold swaps: 0 cells"
  puts $log "func before: $before"
  close $log
  exit
}
if {[llength $bare]} {
  error "the threshold swaps left [llength $bare] nets without wires, such as [lrange $bare 0 4]"
}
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
