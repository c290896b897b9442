# demap_layer layout settings, by stage (lengths in um)

# floorplan
set core_utilization 0.52
set core_aspect 2.2
# The outline was fixed at RTL freeze, when the two settings above gave it,
# and the top is built around it. Later netlists keep it.
set frozen_outline {173.664 77.76}
set core_margin 1.08
set sram_master fakeram_256x64
set sram_width 16.72
set sram_height 42.0
set combiner_channel 18.0
set symbol_channel 12.0
set macro_halo 1.08
set pin_channel 8.0
set pins_west {bs_* wq_* cfg_* layer_id*}
set pins_middle {clk rst_n scan_en test_mode scan_in* scan_out*}
set pins_east {ew_* sym_* drained sos_err}
set pin_layer M5
set clock_port clk

# power grid
set band_count 9
set free_band_phase 1
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set sram_strap_pitch 1.08
set m6_strap_width 0.544
set m6_strap_spacing 0.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30

# scan
set chain_count 4
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out

# spare cells (derived in the plan, "Spare cells")
set spare_mix {
  SDFHx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  INVx1_ASAP7_75t_R 4
  XOR2x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 2
  AO21x1_ASAP7_75t_R 3
  OA21x2_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 1
}
set spare_tie_fanout 20
set spare_cluster_rows 3
set spare_pitch 30.0
set spare_reach 21.0
set spare_point_step 2.0
# The nets on the spare flops' SI and QN pins, and the working nets that the
# metal revision taps (the pins named in its spare map), stay on M4 and
# below, so that the fix can keep M5 and up. A link that is also a working
# flop's output or reaches a port gets a buffer of its own (spare_scan_links
# in scan_order.tcl).
set spare_link_max_layer M4
set spare_link_buffer BUFx2_ASAP7_75t_R
set metal_tap_max_layer M4

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set place_density 0.62
set sram_abut_gap 0.1

# clock tree stage, input buffers first
set port_buffer BUFx2_ASAP7_75t_R
set sram_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# One short of the fanout limit, so that the profile-3 ECO's history flop
# can join the leaf of its step register.
set clock_cluster_size 23
set clock_cluster_diameter 30
set clock_max_skew 30
# The tree aims at 40 ps at the registers, about the libraries' own pace.
# Unasked, it takes its aim from the SDC's clock-path limit (62 ps for 80),
# and the nets above the leaves then reached 89 ps.
set clock_slew_aim 40
set clock_sram_buffer BUFx12f_ASAP7_75t_L
# Hold is repaired to 10 ps, not to a few, because flat timing at the top
# reads the partition's hold 4 to 6 ps worse than the partition alone.
set hold_margin 10
# Options of the hold repair that the tool's hook adds
set hold_repair_args {}
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
}

# decap, before detailed routing (sized in the plan, "Decoupling")
# Capacitance in fF of each cell, from its fins at the gate capacitance of
# the kit's inverters (0.62 fF for six fins).
set decap_cells {
  DECAPx10_ASAP7_75t_R 6.2
  DECAPx6_ASAP7_75t_R 3.7
  DECAPx4_ASAP7_75t_R 2.5
  DECAPx2_ASAP7_75t_R 1.2
  DECAPx1_ASAP7_75t_R 0.6
}
set decap_target 30.0
set decap_bin 5.4
# With the banks and SRAMs gated, the bins that rank highest hold more clock
# gates and less free room: at 60% of it the partition took 27.3 pF, at 70%
# 29.5 pF after repair (run 030).
set decap_share 0.7
set decap_edge_clearance 8.0

# routing
set route_adjustment 0.25

# fill
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
# Cells left out of the netlists, which have no timing view
set physical_cells [concat $fill_cells [dict keys $decap_cells]]

# speed grade other than 1.0 GHz
if {[info exists ::env(GRADE)]} {
  source [file join [file dirname [info script]] layer_settings_$::env(GRADE).tcl]
}
