# Plain flops to scan flops, before the grid and placement
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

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
# The scan flop keeps the name, clock and data of the flop it replaces. Its
# scan input stays open until the chains are stitched after placement.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFASR|DHL|DLL|SDF)} $master_name]} {
    error "[$inst getName] ($master_name) cannot join a scan chain"
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    continue
  }

  set name [$inst getName]
  set clock [pin_net $inst CLK]
  set data [pin_net $inst D]
  set true_output [has_true_output $master_name]
  if {$true_output} {
    set output [pin_net $inst Q]
  } else {
    set output [pin_net $inst QN]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  hook_up $flop CLK $clock
  hook_up $flop D $data
  hook_up $flop SE $scan_enable
  if {$true_output && $output ne "NULL"} {
    set inverse [odb::dbNet_create $block ${name}_qn]
    hook_up $flop QN $inverse
    set inverter [odb::dbInst_create $block [$db findMaster [inverter_for $master_name]] ${name}_q]
    hook_up $inverter A $inverse
    hook_up $inverter Y $output
    incr inverted
  } else {
    hook_up $flop QN $output
  }
  incr swapped
}
puts "scan swap: $swapped flops, $inverted with an inverter on Q"

save_stage 2_scan_swap
