# demap_top constraints of the 1.2 GHz grade, func and shift modes (times in ps)

# Both modes time the same ports and exceptions, and differ only in the
# periods and the test-control values, so one file serves both. The mode
# comes from SIGNOFF_MODE and is func when that is unset.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 833
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Design rules
# Data transitions stay within 300 ps at every corner, below the last index
# of the library's tables (320 ps), so that no delay or constraint is read
# beyond them. A net has at most 24 sinks, the size of the clock tree's leaf
# clusters.
set_max_transition 300 [current_design]
set_max_fanout 24 [current_design]
# Clock pins see at most 80 ps, which costs a register about 17 ps of
# clock-to-output against a sharp edge (derived in the plan, "Clock-path
# transition").
set_max_transition -clock_path 80 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The partitions' SRAMs have a typical view only, so they get twice the cell
# derate. It acts only in flat timing, where the partitions are netlists.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
# Functional mode holds scan_en and test_mode low and shift mode holds both
# high, so the scan muxes, clock-gate test enables and reset bypasses are
# timed in one state per mode.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port budgets
# The beamformer, the weight source and the framer are those of the 1.0 GHz
# grade, so func mode keeps their budgets in ps. Shift mode scales them with
# its period as that grade does.
if {$sdc_mode eq "shift"} {
    set beam_budget [expr {0.40 * $clk_period}]
    set weight_budget [expr {0.55 * $clk_period}]
    set egress_budget [expr {0.45 * $clk_period}]
} else {
    set beam_budget 400
    set weight_budget 550
    set egress_budget 450
}

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Beam samples
set beam_in [get_ports {bs_valid bs_data[*] bs_sos bs_wslot bs_tag[*]}]
set_input_delay {*}$at_clk -max $beam_budget $beam_in
set_input_delay {*}$at_clk -min 0 $beam_in
set_output_delay {*}$at_clk -max $beam_budget [get_ports bs_ready]
set_output_delay {*}$at_clk -min 0 [get_ports bs_ready]

# Weight load
set weight_in [get_ports {wl_valid wl_data[*] wl_first wl_last}]
set_input_delay {*}$at_clk -max $weight_budget $weight_in
set_input_delay {*}$at_clk -min 0 $weight_in
set_output_delay {*}$at_clk -max $weight_budget [get_ports wl_ready]
set_output_delay {*}$at_clk -min 0 [get_ports wl_ready]

# Egress
set egress_out [get_ports {eg_valid eg_data[*] eg_layer[*] eg_first eg_last}]
set_input_delay {*}$at_clk -max $egress_budget [get_ports eg_ready]
set_input_delay {*}$at_clk -min 0 [get_ports eg_ready]
set_output_delay {*}$at_clk -max $egress_budget $egress_out
set_output_delay {*}$at_clk -min 0 $egress_out

# APB, 5 ns both ways
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$at_pclk -max 5000 $apb_in
set_input_delay {*}$at_pclk -min 0 $apb_in
set_output_delay {*}$at_pclk -max 5000 $apb_out
set_output_delay {*}$at_pclk -min 0 $apb_out

# Test ports
# Chains 0 to 33 shift on clk and chain 34 on pclk. Scan data moves only in
# shift mode, which gives the scan ports and test controls 40% of their clock
# period outside. In func mode they keep a token 10%, because the last flop
# of each partition chain drives its top port with no register between.
if {$sdc_mode eq "shift"} {
    set test_share 0.40
} else {
    set test_share 0.10
}
set clk_scan {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend clk_scan scan_in[$chain] scan_out[$chain]
}
set clk_test_in [get_ports [concat {scan_en test_mode} [lsearch -all -inline $clk_scan scan_in*]]]
set clk_test_out [get_ports [lsearch -all -inline $clk_scan scan_out*]]
set_input_delay {*}$at_clk -max [expr {$test_share * $clk_period}] $clk_test_in
set_input_delay {*}$at_clk -min 0 $clk_test_in
set_output_delay {*}$at_clk -max [expr {$test_share * $clk_period}] $clk_test_out
set_output_delay {*}$at_clk -min 0 $clk_test_out
set_input_delay {*}$at_pclk -max [expr {$test_share * $pclk_period}] [get_ports {scan_in[34]}]
set_input_delay {*}$at_pclk -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$at_pclk -max [expr {$test_share * $pclk_period}] [get_ports {scan_out[34]}]
set_output_delay {*}$at_pclk -min 0 [get_ports {scan_out[34]}]

# Port resets
# rst_n and presetn assert asynchronously and are released through reset_sync
# in their own clock. Bound each to one period of that clock, with no hold
# check, so the synchronizer inputs and the combinational ready clamps stay
# timed.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing goes through a sync_2ff or is
# held stable and qualified by one, so bound each path to one clk period,
# with no hold check, to keep the held words settled before the synchronized
# strobe can see them.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
