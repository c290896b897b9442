# Simulator commands, as make functions for the model, bench and netlist rules
# four_state_sim (top, sources): compile and run at once, four states
four_state_sim = poppy sim $(2) --top $(1) --seed 1
# four_state_bench (file list, top, cache folder): the bench, plusargs follow
four_state_bench = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --cache $(3)
