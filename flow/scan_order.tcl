# Scan chain order by clock gate and leaf

# Flops regrouped by a key (the clock gate, or the leaf), the groups in the
# order of their first flop. The first and last flops keep their places,
# since they lie next to the chain's ports.
proc scan_group_by {order keys} {
  set first [lindex $order 0]
  set last [lindex $order end]
  set last_key [dict get $keys $last]
  set groups {}
  foreach flop [lrange $order 0 end-1] {
    dict lappend groups [dict get $keys $flop] $flop
  }
  set result {}
  dict for {key flops} $groups {
    if {$key ne $last_key} {
      lappend result {*}$flops
    }
  }
  if {[dict exists $groups $last_key]} {
    lappend result {*}[dict get $groups $last_key]
  }
  lappend result $last
  if {[lindex $result 0] ne $first && [llength $result] > 1} {
    # The first flop's group went last, so it keeps its place alone.
    set result [linsert [lsearch -all -inline -not -exact $result $first] 0 $first]
  }
  return $result
}

# Scan inputs reached from a net, through buffers and the inverter pairs
# that repair puts on a flop's busy output
proc scan_inputs_from {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Flops of the chain that starts at a scan input port
proc scan_chain_flops {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  while 1 {
    set inputs [scan_inputs_from $net]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] > 1} {
      error "chain from $port forks after [llength $flops] flops"
    }
    set flop [[lindex $inputs 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain from $port ends open at [$flop getName]"
    }
  }
  return $flops
}

# The chain in a new order with the same ends. Each scan input is fed
# straight from the flop before it, and buffers and inverters that then
# drive nothing go.
proc scan_restitch {block order} {
  set orphans {}
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set input [$flop findITerm SI]
    set old [$input getNet]
    set new [[$previous findITerm QN] getNet]
    if {$old eq $new} {
      continue
    }
    $input disconnect
    $input connect $new
    lappend orphans $old
  }
  while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input_net ne "NULL"} {
          lappend orphans $input_net
        }
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Scan links of the spare flops
# A metal fix that takes a spare flop reroutes the nets on its SI and QN
# pins, so a speed grade keeps them to the lower layers. Where such a net is
# also a working flop's output or reaches a port, a buffer next to the spare
# takes that part over, so that the layer limit stays off working nets and
# port pins. Returns the nets on the spares' SI and QN pins.
proc spare_scan_links {block buffer_name} {
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "no master $buffer_name"
  }
  set links {}
  set buffered 0
  foreach flop [$block getInsts] {
    if {![string match spare_* [$flop getName]] || [$flop findITerm SI] eq "NULL"} {
      continue
    }
    foreach pin {SI QN} {
      set iterm [$flop findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "spare flop [$flop getName] has no net on $pin"
      }
      if {[llength [$net getBTerms]] == 0 && ($pin eq "QN" || [llength [$net getITerms]] == 2)} {
        lappend links $net
        continue
      }
      # The buffer and the net take names of their own, since a netlist
      # reader refuses a cell named like a net.
      set name [$flop getName]_[string tolower $pin]
      set buffer [odb::dbInst_create $block $master scan_link_buffer_$name]
      set link [odb::dbNet_create $block scan_link_$name]
      $iterm disconnect
      $iterm connect $link
      if {$pin eq "SI"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $link
      } else {
        [$buffer findITerm A] connect $link
        [$buffer findITerm Y] connect $net
      }
      lassign [$flop getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      lappend links $link
      incr buffered
    }
  }
  set links [lsort -unique $links]
  puts "spare scan links: [llength $links] nets, $buffered of them behind a buffer of their own"
  return $links
}
