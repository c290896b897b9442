# demap_top plain flops to scan flops, before the grid and placement
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_settings.tcl]

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc hook_up {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# Swap
# The reset synchronizers keep their plain flops with the asynchronous
# reset, which no scan flop of the kit has. Test mode bypasses them.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASR} $master_name]} {
    if {![string match u_rst_* [$inst getName]]} {
      error "[$inst getName] ($master_name) has an asynchronous reset outside a reset synchronizer"
    }
    lappend kept [$inst getName]
    continue
  }
  if {[regexp {^(DHL|DLL|SDF)} $master_name] || [has_true_output $master_name]} {
    error "[$inst getName] ($master_name) cannot join a scan chain"
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    continue
  }

  set name [$inst getName]
  set clock [pin_net $inst CLK]
  set data [pin_net $inst D]
  set output [pin_net $inst QN]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  # The twin takes the flop's place in any group that holds it.
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  hook_up $flop CLK $clock
  hook_up $flop D $data
  hook_up $flop SE $scan_enable
  hook_up $flop QN $output
  incr swapped
}
puts "scan swap: $swapped flops; kept out of the chains: [join [lsort $kept] {, }]"

save_stage 2_scan_swap
