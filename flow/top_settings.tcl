# demap_top layout settings, by stage (lengths in um)

# floorplan
set partition_master demap_layer
set core_margin 1.08
set channel 4.32
set spine_height 15.12
set pins_west {bs_* wl_*}
set pins_east {eg_*}
set pins_apb {psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set apb_span 200.0
set clock_port clk
# The egress merge stands in a bay of full height east of the last column.
# The gap to the last column is two channels wide, since every net between
# the spine and the bay's south and north halves turns through it.
set bay_width 21.6
set bay_gap 8.64

# repeater stations
# The egress words of the three west columns run east on the partitions'
# free M6 bands (one band in three of nine, as the partition keeps them) and
# are repeated in every channel that they cross and in the gap before the
# bay. Column c uses free band c.
set partition_bands 9
set free_band_phase 1
set station_cell BUFx12f_ASAP7_75t_R
set station_inset 0.27
set station_slots 2
set station_extra_rows 8

# power grid
set tap_master TAPCELL_ASAP7_75t_R
set pin_edge_rows 4
set tap_distance 25
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_spacing 0.48
set m7_strap_pitch 5.4
set spine_strap_pitch 4.32
set m8_strap_width 1.6
set m8_strap_spacing 1.0
set m8_strap_pitch 8.0
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set m9_strap_pitch 8.0
# V6 and V7 cuts of the default arrays stand 34 nm apart, and the rules
# want 45, so the arrays are spread to these pitches.
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# The platform gives M8 and M9 no resistance, and the drop analysis stops
# without one, so they take the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# assumed bumps: a checkerboard of VDD and VSS, centred on the die
set bump_pitch 40.0
set bump_size 16.0
set bump_columns 18
set bump_rows 4
set supply_volts 0.7
set ir_budget_pct 2.0
# Power of one partition, from its own sign-off run on the workload.
set partition_power_mw 17.3

# scan
# Chains 0 to 31 belong to the partitions. The top adds two on clk and one
# on pclk.
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set top_chains {32 clk 33 clk 34 pclk}
set sync_first_stage {*_sync.meta*}

# placement
# Repair also reaches for the clock inverters (CKINVDC), which the scan
# chain trace does not follow, so they are left to clock nets.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR* CKINVDC*}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set place_density 0.45

# spare cells (derived in the plan, "Spare cells"), in the spine and the bay
set spare_mix {
  SDFHx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 3
  XOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 2
  OA21x2_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
}
set spare_tie_fanout 20
set spare_cluster_rows 3
set spare_pitch 36.0
set spare_reach 21.0
set spare_point_step 2.0

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_max_skew 30
# The tree builder brings each partition's clock pin in early by the latency
# of the partition's latest register, so the partitions' registers clock
# ahead of the spine's. Flat timing counts the input budgets from the mean
# arrival of all registers, and on the layout of the repaired weight port it
# missed hold at the beam inputs by 17.2 ps (SS) and 19.6 ps (FF). Three
# buffers ahead of each partition's clock pin (top_cts_steps.tcl), as in the
# 1.2 GHz grade, left flat hold +7.8 ps and the top +31.1 ps of setup at
# sign-off. Inputs repaired 40 ps early instead took 649 hold buffers against
# 299, and two buffers left the top 16.2 ps of setup. The revision ties in
# their load's row on top of this left 1.95 ps of hold at scan_in[30], and
# the metal revision's partitions then missed it by 0.9 ps (run 042).
set partition_clock_delay {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# Clock nets whose slew at placement passes this get the strongest clock
# buffer. One bay leaf stood 132 um from its feed (88.4 ps at SS).
set clock_slew_upsize 60
# clock gates moved beside their registers before the tree is built
set placed_gates u_egress.*
set placed_gate_master ICGx3_ASAP7_75t_R
# The bay's registers stand in a strip 21.6 um wide and 170 um tall, where
# the clusters came out long enough to miss the 60 ps register slew at TT,
# so the slew at the registers is bounded at the slow corner as well.
set clock_max_sink_slew 100
# The tree aims at 40 ps at the registers, about the libraries' own pace.
# Unasked, it takes its aim from the SDC's clock-path limit (62 ps for
# 80), and the slower edges cost the spine's paths up to 60 ps of skew.
set clock_slew_aim 40
set hold_margin 10
# Flat timing references the input budgets to the register nearest the
# mean clock arrival of all registers, the partitions' included, which at FF
# stood 18.4 ps ahead of the top's own reference (run 033) and left the
# eg_ready, bs_data and wl_data paths up to 7.6 ps short of hold. The flow
# repairs the data inputs' hold against a reference this much earlier, in
# its own timing only.
set input_hold_extra 12
proc tighten_input_hold {} {
  set ports [get_ports [concat $::pins_west $::pins_east] -filter "direction == input"]
  set_input_delay {*}[at_mean_arrival $::clock_port] -min [expr {-$::input_hold_extra}] $ports
  puts "input hold: [llength $ports] data inputs repaired $::input_hold_extra ps earlier"
}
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
set decap_share 0.6
set decap_edge_clearance 8.0

# routing
# The spine's buses run on M4 and M6, where only a little room is kept back
# for the detailed router, since pin access happens below.
set route_adjustments {M2 0.2 M3 0.25 M4 0.05 M5 0.1 M6 0 M7 0}
set route_repair_rounds 4

# fill
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
# Cells left out of the netlists, which have no timing view
set physical_cells [concat $fill_cells [dict keys $decap_cells]]

# speed grade other than 1.0 GHz
if {[info exists ::env(GRADE)]} {
  source [file join [file dirname [info script]] top_settings_$::env(GRADE).tcl]
}
