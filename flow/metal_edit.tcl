# Metal revision, first step: the spare map applied to the routed base
# database. Every net whose pins change loses its wires; all else stays.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

set level $::env(METAL_LEVEL)
set map [set metal_${level}_map]
set allowed [set metal_${level}_layers]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $::env(METAL_BASE)
set block [ord::get_db_block]

# Names are looked up as written and with their brackets escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

proc find_iterm {pin} {
  set slash [string last / $pin]
  set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

# Rewiring
set touched {}
set kept_nets {}
set created {}
set moved 0
foreach {spec pins} $map {
  switch -glob -- $spec {
    @* {
      set net [[find_iterm [string range $spec 1 end]] getNet]
      if {$net eq "NULL"} {
        error "$spec: the pin has no net"
      }
    }
    +* {
      set name [string range $spec 1 end]
      if {[$block findNet $name] ne "NULL"} {
        error "new net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      lappend created $name
    }
    default {
      set net [find_net $spec]
    }
  }
  dict set touched [$net getName] $net
  foreach pin $pins {
    set iterm [find_iterm $pin]
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old eq $net} {
      error "$pin is on [$net getName] already"
    }

    # Spares and their ties are dont_touch, and stay so.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list $old $net] {
      if {$other ne "NULL" && [$other isDoNotTouch]} {
        dict set kept_nets [$other getName] $other
        $other setDoNotTouch 0
      }
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    incr moved
  }
}
dict for {name net} $kept_nets {
  $net setDoNotTouch 1
}

# Wires of the touched nets
# A net may lose its wires only if every one of them lies on a layer that
# the fix may change.
set rerouted {}
set kept_layers {}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set layers {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni $allowed} {
      lappend kept_layers "$name $layer"
    }
  }
  odb::dbWire_destroy $wire
  lappend rerouted $name
}

if {[llength $kept_layers]} {
  error "wires on layers that the fix keeps: [join $kept_layers {, }]"
}

# Pins of the touched nets, for the record
set out [open $reports/metal_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set pins [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  puts $out "$name [expr {$name in $rerouted ? "rerouted" : ($name in $created ? "new" : "unrouted")}] [lsort $pins]"
}
close $out
set out [open $reports/metal_edit.txt w]
puts $out "pins_moved $moved"
puts $out "nets_touched [dict size $touched]"
puts $out "nets_created [llength $created]"
puts $out "nets_unrouted [llength $rerouted]"
close $out

write_db $results/metal_edit.odb
write_def $results/metal_edit.def
