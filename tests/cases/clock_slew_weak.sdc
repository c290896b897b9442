# Constraints of the clock_slew_weak case (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 400 [get_ports din]
set_output_delay -clock clk 400 [get_ports dout]
set_max_transition -clock_path 80 [get_clocks clk]
