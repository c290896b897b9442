# demap_layer floorplan: outline, SRAMs, keep-outs and pins
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layer_settings.tcl]

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Area after the scan swap
set cell_area 0
set macro_area 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    if {[has_true_output [$master getName]]} {
      set inverter [$db findMaster [inverter_for [$master getName]]]
      set area [expr {$area + [microns [$inverter getWidth]] * [microns [$inverter getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $srams] != 4} {
  error "expected four $sram_master instances, found [llength $srams]"
}

# Outline
# The die height is a whole number of M6 bands, and each band a whole number
# of rows, so that the free bands stay on the same rows after the top mirrors
# the partition.
set site [[$db findMaster $tap_master] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set height_guess [expr {sqrt($core_area / $core_aspect) + 2 * $core_margin}]
set rows_per_band [expr {max(1, round($height_guess / $band_count / $row_height))}]
set die_height [expr {$band_count * $rows_per_band * $row_height}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
if {[info exists frozen_outline]} {
  lassign $frozen_outline die_width die_height
  set rows_per_band [expr {round($die_height / $band_count / $row_height)}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "outline: frozen, starting utilization %.1f%%" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, %d rows a band" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $rows_per_band]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)

# SRAMs
# All pins of the SRAM are on its west edge, so MY turns them east. The
# weight SRAMs u_wt0 and u_wt1 face each other across the combiner, u_wt2
# stands back to back with u_wt1 facing the symbol SRAM, and u_sym faces the
# demapper, quantizer and packer in the east half.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set m4_pitch [microns [[[$db getTech] findLayer M4] getPitch]]
set sram_y [expr {floor(($core_top - $sram_height) / $m4_pitch) * $m4_pitch}]

proc sram_role {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach role {u_wt0 u_wt1 u_wt2 u_sym} {
    if {[regexp "(^|\[./\])${role}(\[./\]|\$)" $name]} {
      return $role
    }
  }
  error "SRAM [$inst getName] belongs to no known table"
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

set wt0_x $core_left
set wt1_x [snap [expr {$wt0_x + $sram_width + $combiner_channel}] $site_width]
set wt2_x [snap [expr {$wt1_x + $sram_width}] $site_width]
set middle [expr {($core_left + $core_right) / 2}]
set sym_x [snap [expr {max($wt2_x + $sram_width + $symbol_channel, $middle - $sram_width / 2)}] $site_width]
set placement [dict create \
  u_wt0 [list $wt0_x MY] \
  u_wt1 [list $wt1_x R0] \
  u_wt2 [list $wt2_x MY] \
  u_sym [list $sym_x MY]]

foreach inst $srams {
  lassign [dict get $placement [sram_role $inst]] x orient
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
}

# Pin channels
# A soft blockage keeps the logic out of the channel in front of an SRAM's
# pins, so the M4 pin escapes stay routable, while repair can still put the
# hold buffers of the SRAM inputs there. It starts past the row-end tap.
set tap_width [microns [[$db findMaster $tap_master] getWidth]]
foreach inst $srams {
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {[snap [expr {[microns [$box xMax]] + $macro_halo}] $site_width] + $tap_width}]
    set right [expr {$left + $pin_channel}]
  } else {
    set right [expr {floor(([microns [$box xMin]] - $macro_halo) / $site_width + 1e-6) * $site_width - $tap_width}]
    set left [expr {$right - $pin_channel}]
  }
  create_blockage -region [list $left $bottom $right $top] -soft
}

# Pins
# Every pin is on the south edge, which faces the top's spine.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set grouped [concat [port_names $pins_west] [port_names $pins_middle] [port_names $pins_east]]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $grouped} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

set third [expr {$die_width / 3}]
set center [expr {$die_width / 2}]
set middle_ports [lsearch -all -inline -not -exact [port_names $pins_middle] $clock_port]
set_io_pin_constraint -pin_names [get_ports $pins_west] -region bottom:0-$third
set_io_pin_constraint -pin_names [get_ports $middle_ports] -region bottom:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [get_ports $clock_port] -region bottom:[expr {$center - 0.5}]-[expr {$center + 0.5}]
set_io_pin_constraint -pin_names [get_ports $pins_east] -region bottom:[expr {2 * $third}]-$die_width
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance $core_margin \
  -exclude top:* -exclude left:* -exclude right:*

save_stage 1_floorplan
