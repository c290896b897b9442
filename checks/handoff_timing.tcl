# Hand-off folder timed from its own files, against its sign-off figures

set folder [string trimright $::env(HANDOFF_FOLDER) /]
set level [file tail $folder]
set modes {func shift}
set tolerance 1.0

proc fail {message} {
  puts "HANDOFF TIMING FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
  return $path
}

proc corner_libraries {corner} {
  set libs $::env([string toupper $corner]_LIB_FILES)
  if {$::level eq "demap_top"} {
    lappend libs [file join $::env(PARTITION_FOLDER) demap_layer_$corner.lib]
  }
  return $libs
}

# One mode at one corner
# Each runs in a session of its own, so that no library, parasitics or
# constraint of another corner is in the timer.
if {[info exists ::env(HANDOFF_SCENE)]} {
  lassign [split $::env(HANDOFF_SCENE) :] mode corner
  foreach lib [corner_libraries $corner] {
    read_liberty [need $lib]
  }
  read_verilog [need $folder/$level.v]
  link_design $level
  read_spef [need $folder/${level}_$corner.spef]
  read_sdc [need $folder/${level}_${mode}_$corner.sdc]

  # Recovery, removal and clock-gating checks count as setup and hold
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # The search command gives seconds, as sign-off reads it
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  if {abs($slack) > 1e20} {
    fail "no constrained path in mode $mode at the $corner corner"
  }
  puts [format "handoff slack %s %s %.3f" $mode $corner $slack]
  exit 0
}

# Inputs
set report [need $folder/signoff_report.json]
set stream [open $report]
set text [read $stream]
close $stream
if {![regexp {"figures"\s*:\s*\{([^\{\}]*)\}} $text -> figures_text]} {
  fail "$report has no figures"
}
set figures {}
foreach {-> key value} [regexp -all -inline {"(\w+)"\s*:\s*(-?[0-9.eE+-]+)} $figures_text] {
  dict set figures $key $value
}

# The delivered constraints must stand alone
foreach mode $modes {
  foreach corner {slow fast} {
    set sdc [need $folder/${level}_${mode}_$corner.sdc]
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    if {[regexp -line {^\s*source\s} $text] || [regexp {/opt/} $text]} {
      fail "$sdc sources a file or names an installation path"
    }
  }
}
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    need $lib
  }
}

# Worst setup at the slow corner and worst hold at the fast one
set rows {}
set worst 0.0
foreach mode $modes {
  foreach {corner check key} {slow setup SS fast hold FF} {
    set figure ${check}_slack_${mode}_${key}_ns
    if {![dict exists $figures $figure]} {
      fail "$report has no figure $figure"
    }
    set signoff [expr {1000.0 * [dict get $figures $figure]}]

    set ::env(HANDOFF_SCENE) $mode:$corner
    if {[catch {exec [info nameofexecutable] -threads 1 -no_init -exit [info script] 2>@1} text]} {
      puts $text
      fail "the $mode session at the $corner corner stopped"
    }
    if {![regexp -line "^handoff slack $mode $corner (\\S+)\$" $text -> handoff]} {
      puts $text
      fail "the $mode session at the $corner corner gave no slack"
    }
    set difference [expr {$handoff - $signoff}]
    set worst [expr {max($worst, abs($difference))}]
    lappend rows [list $mode $check $key $handoff $signoff $difference]
  }
}

puts [format "%-6s %-5s %-6s %14s %14s %10s" mode check corner "hand-off (ps)" "sign-off (ps)" "diff (ps)"]
foreach row $rows {
  lassign $row mode check key handoff signoff difference
  puts [format "%-6s %-5s %-6s %14.3f %14.3f %10.3f" $mode $check $key $handoff $signoff $difference]
}
if {$worst > $tolerance} {
  fail [format "%s differs from its sign-off report by up to %.3f ps (tolerance %.1f ps)" $folder $worst $tolerance]
}
puts [format "HANDOFF TIMING PASS: %s within %.3f ps of its sign-off report" $folder $worst]
