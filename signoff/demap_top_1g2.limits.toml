# demap_top_1g2: the 1.2 GHz speed grade of demap_top: APB register file,
# beam-sample broadcast, weight-load steering and egress merge around eight
# demap_layer_1g2 partitions. Function, ports, port budgets and outline are
# those of the 1.0 GHz grade; only the core clock is faster.

kind = "block"
kit = "asap7"

# planned 13,000 cells of the top's own (the 1.0 GHz grade's 13,244 with the
# grade's added spine stages); ceiling at twice that
cells = 26000

[limits]
# 3% static drop per rail, shared as 1% in a partition and 2% here
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# The port budgets are the 1.0 GHz grade's, in ns: the beamformer, the
# weight source and the framer around the block are unchanged.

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

# chip power on the sustained workload at TT, each partition at its own
# figure: the product's envelope since the power recovery, 227 mW
[[goal]]
figure = "power_mw"
max = 227

# the 1.0 GHz grade's die (740.07 x 172.80 um = 127,884 um2) with its
# allowance for channels of up to 12 um and a spine of up to 18 um
[[goal]]
figure = "die_area_um2"
max = 129000
