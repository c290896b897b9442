# Cones of the changed registers, matched against the base layout's netlist

source [file join [file dirname [info script]] eco_settings.tcl]

lassign $argv base_netlist eco_netlist out
set lefs [lrange $argv 3 end]

# Output pins of every cell
foreach lef $lefs {
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set master [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      DIRECTION {
        if {[string match OUTPUT* [lindex $words 1]]} {
          dict set outputs $master $pin 1
        }
      }
    }
  }
  close $file
}

# Netlists
# Names are kept without the escapes, as the database gives them. Each side
# gets its cells, the driver of every net and the aliases of its assigns.
proc plain {name} {
  string map {\\ {}} [string trim $name]
}

proc read_netlist {side path} {
  global cells drivers aliases outputs
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      dict set aliases $side [plain $left] [plain $right]
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    if {$master in {module input output wire}} {
      continue
    }
    set name [plain $name]
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {$net eq ""} {
        continue
      }
      set net [plain $net]
      dict set pins $pin $net
      if {[dict exists $outputs $master $pin]} {
        dict set drivers $side $net [list $name $pin]
      }
    }
    dict set cells $side $name [list $master $pins]
  }
}

set cells {}
set drivers {}
set aliases {base {} eco {}}
read_netlist base $base_netlist
read_netlist eco $eco_netlist

# Structural keys
# Equal keys mean equal functions of the same registers and ports. Sizes,
# flavours and buffers are left out, and inputs that commute are sorted, so
# the base layout's repairs and pin swaps still match.
proc sequential {master} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master
}

proc function_of {master} {
  regsub {x[0-9]+[a-z]*_ASAP7_75t_\w+$} $master {}
}

proc intern {text} {
  global keys
  if {![dict exists $keys $text]} {
    dict set keys $text [dict size $keys]
  }
  dict get $keys $text
}

proc key_of {side net} {
  global cells drivers aliases outputs memo
  if {[dict exists $memo $side $net]} {
    return [dict get $memo $side $net]
  }
  if {[dict exists $aliases $side $net]} {
    set key [key_of $side [dict get $aliases $side $net]]
  } elseif {![dict exists $drivers $side $net]} {
    set key [intern "port $net"]
  } else {
    lassign [dict get $drivers $side $net] inst pin
    lassign [dict get $cells $side $inst] master pins
    set function [function_of $master]
    if {[sequential $master]} {
      set key [intern "register $inst $pin"]
    } elseif {$function eq "BUF"} {
      set key [key_of $side [dict get $pins A]]
    } else {
      set groups {}
      dict for {input input_net} $pins {
        if {[dict exists $outputs $master $input]} {
          continue
        }
        if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)[0-9]*$} $function]} {
          set group all
        } else {
          regsub {[0-9]+$} $input {} group
        }
        dict lappend groups $group [key_of $side $input_net]
      }
      set text "$function $pin"
      foreach group [lsort [dict keys $groups]] {
        append text " $group:[join [lsort -integer [dict get $groups $group]] ,]"
      }
      set key [intern $text]
    }
  }
  dict set memo $side $net $key
  return $key
}

interp recursionlimit {} 200000
set keys {}
set memo {}

# Every driven net of the base, the original driver first and buffered
# copies after it
set base_nets {}
dict for {net driver} [dict get $drivers base] {
  set key [key_of base $net]
  set master [lindex [dict get $cells base [lindex $driver 0]] 0]
  if {![dict exists $base_nets $key] || [function_of $master] ne "BUF"} {
    if {![dict exists $base_nets $key]} {
      dict set base_nets $key $net
    } else {
      set old_driver [dict get $drivers base [dict get $base_nets $key]]
      if {[function_of [lindex [dict get $cells base [lindex $old_driver 0]] 0]] eq "BUF"} {
        dict set base_nets $key $net
      }
    }
  }
}
dict for {port -} [dict get $aliases base] {
  set key [key_of base $port]
  if {![dict exists $base_nets $key]} {
    dict set base_nets $key [dict get $aliases base $port]
  }
}

# Cone copy
# A net of the new cone whose key the base has is taken from the base, and
# the copy stops there. Everything else is copied under a new name.
proc matches {name} {
  foreach pattern $::eco_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set patch {}
set copied {}
proc reference {net} {
  global cells drivers base_nets patch copied outputs eco_prefix
  set key [key_of eco $net]
  if {[dict exists $base_nets $key]} {
    return [list old [dict get $base_nets $key]]
  }
  if {[dict exists $copied $net]} {
    return [dict get $copied $net]
  }
  if {![dict exists $drivers eco $net]} {
    error "ECO net $net has no driver and no match in the base"
  }
  lassign [dict get $drivers eco $net] inst pin
  lassign [dict get $cells eco $inst] master pins
  if {[sequential $master]} {
    if {![matches $inst]} {
      error "register $inst of the new cone is neither in the base nor listed"
    }
    set result [list new $eco_prefix$net]
    dict set copied $net $result
    return $result
  }
  if {[function_of $master] eq "BUF"} {
    set result [reference [dict get $pins A]]
    dict set copied $net $result
    return $result
  }

  set result [list new $eco_prefix$net]
  dict set copied $net $result
  set connections {}
  dict for {cell_pin cell_net} $pins {
    if {[dict exists $outputs $master $cell_pin]} {
      if {$cell_net eq $net} {
        lappend connections $cell_pin $result
      }
    } else {
      lappend connections $cell_pin [reference $cell_net]
    }
  }
  lappend patch [list cell $eco_prefix$inst $master $connections]
  return $result
}

set registers 0
set new_registers 0
dict for {inst cell} [dict get $cells eco] {
  lassign $cell master pins
  if {![sequential $master] || ![matches $inst]} {
    continue
  }
  incr registers
  set data [reference [dict get $pins D]]
  if {[dict exists $cells base $inst]} {
    lappend patch [list register $inst old [list D $data]]
  } else {
    incr new_registers
    set output [lindex [lsort [lmap {pin net} $pins { if {![dict exists $outputs $master $pin]} continue; set pin }]] 0]
    lappend patch [list register $inst $master [list D $data $output [list new $eco_prefix[dict get $pins $output]]]]
  }
}
if {!$registers} {
  error "no register of the new netlist matches the ECO list"
}

set file [open $out w]
foreach item $patch {
  puts $file $item
}
close $file

set new_cells [llength [lsearch -all -index 0 $patch cell]]
puts "eco cones: $registers registers, $new_cells gates to copy, $new_registers new registers, written to $out"
