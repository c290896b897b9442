# demap_layer constraints of the 1.2 GHz grade, func and shift modes (times in ps)

# Both modes time the same ports and exceptions, and differ only in the
# period and the test-control values, so one file serves both. The mode comes
# from SIGNOFF_MODE and is func when that is unset.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 833
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set_max_transition -clock_path 80 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
# Functional mode holds scan_en and test_mode low and shift mode holds both
# high, so the scan muxes and clock-gate test enables are timed in one state
# per mode.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port budget
# Every partition port is registered inside the partition, and the spine
# register on the other side sits within about 100 um of the pin. The top
# keeps 60% of the cycle for that register and its wire (500 of 833 ps), and
# the partition gets the other 40% (333 ps) from pin to register or register
# to pin. The same split holds at the 10 ns shift period.
set outside [expr {0.6 * $clk_period}]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# All inputs
set_input_delay {*}$at_clk -max $outside [all_inputs -no_clocks]
set_input_delay {*}$at_clk -min 0 [all_inputs -no_clocks]

# All outputs
set_output_delay {*}$at_clk -max $outside [all_outputs]
set_output_delay {*}$at_clk -min 0 [all_outputs]
