# demap_layer_1g2: the 1.2 GHz speed grade of demap_layer, one MIMO layer of
# the uplink soft-demapper and LLR compressor, hardened once and placed eight
# times in demap_top_1g2. Function, ports, memories and outline are those of
# the 1.0 GHz grade; only the core clock is faster.

kind = "block"
kit = "asap7"

# planned 26,000 cells (the 1.0 GHz grade's 24,766 with the grade's
# pipeline registers and upsizing); ceiling at twice that
cells = 52000

[limits]
# 3% static drop per rail, shared as 1% here and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# each SRAM counted at full access: 2.5 mW at 1.0 GHz, scaled with the
# access rate to 1.2 GHz
macro_mw.fakeram_256x64 = 3.0

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the 1.0 GHz grade's outline (173.664 x 77.76 um = 13,504 um2), so that the
# grade drops into the same top floorplan
[[goal]]
figure = "die_area_um2"
max = 13650
