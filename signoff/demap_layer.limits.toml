# demap_layer: one MIMO layer of the uplink soft-demapper and LLR compressor,
# hardened once and placed eight times in demap_top.

kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling at twice that
cells = 48000

[limits]
# 3% static drop per rail, shared as 1% here and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# each SRAM counted at full access
macro_mw.fakeram_256x64 = 2.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: about 2.2:1 at 52% starting utilization
# (173.664 x 77.76 um = 13,504 um2), with 1% for rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 13650
