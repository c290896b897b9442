# gatesyn script for demap_layer and demap_top: gatesyn tools/synth.tcl TOP OUT FILES..

lassign $argv top out
set sources [lrange $argv 2 end]
file mkdir $out

# Slow-corner libraries, in the order that synth.mk gives
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# Barred cells
# Weak cells as in the platform. Every inferred flop must be a DFFHQN, which
# the layout swaps for its SDFH scan twin, so DFFHQx4, the falling-edge flops
# and latches are barred. DFFASRHQNx1 stays for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF*}

# Sources
if {$top eq "demap_top"} {
    read_rtl -top $top -blackbox demap_layer -ignore_assertions {*}$sources
} else {
    read_rtl -top $top -ignore_assertions {*}$sources
}

# Registers as in the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Revision ties
# Each bit of the top's revision field keeps its module's ports, so the read
# mux sees a wire and not a constant, and both tie cells of a bit stay.
if {$top eq "demap_top"} {
    set_keep_hierarchy -ports revision_tie
    set_dont_touch [get_cells -hierarchical {u_low u_high}]
}

# Constraints, the level's own unless SYNTH_SDC names a grade's
set sdc_files [list constraints/${top}_io.sdc constraints/${top}.sdc]
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc_files $::env(SYNTH_SDC)
}
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

# Port reset of the top
# gatesyn takes the 1 ns bound on rst_n onto every path behind the port,
# through the reset bypass cell and the synchronizers' clear arcs, and then
# relaxes the whole clock (13,367 cells, 107 ps short by its estimate). The
# layout and sign-off timers end those paths at the synchronizers' reset
# pins and the bypass cell's A2 input, which test_mode blocks, so synthesis
# leaves the port out (12,989 cells, 3 ps to spare).
if {$top eq "demap_top"} {
    set_false_path -from [get_ports rst_n]
}

# Build
set_thread_count 4
synthesize -stages $out/stages
write_netlist -flat -paths $out/synth.v

# Reports
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells_by_unit.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 -format full > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_worst_slack -min >> $out/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
