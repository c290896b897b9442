# demap_top: APB register file, beam-sample broadcast, weight-load steering
# and egress merge around eight demap_layer partitions.

kind = "block"
kit = "asap7"

# planned 12,000 cells of the top's own; ceiling at twice that
cells = 24000

[limits]
# 3% static drop per rail, shared as 1% in a partition and 2% here
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# beam samples, beamformer alongside
[[timing.port]]
name = ["bs_valid", "bs_data*", "bs_sos", "bs_wslot", "bs_tag*", "bs_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# weight load, far side of the die
[[timing.port]]
name = ["wl_valid", "wl_data*", "wl_first", "wl_last", "wl_ready"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# egress to the fronthaul framer
[[timing.port]]
name = ["eg_valid", "eg_data*", "eg_layer*", "eg_first", "eg_last", "eg_ready"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one LLR per layer per cycle, as LLRs per layer per thousand cycles
[[goal]]
figure = "bench_llr_per_kcycle"
min = 1000

# outline at RTL freeze: 709.83 x 172.80 um = 122,659 um2. The bound allows
# the channels their full 12 um (732.9 um wide) and a spine of up to 18 um
# (175.7 um high), in case repeater rows or routing need them.
[[goal]]
figure = "die_area_um2"
max = 129000
