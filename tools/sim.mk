# Simulator commands, as make functions for the model, bench and netlist rules
# four_state_sim (top, sources): compile and run at once, four states
four_state_sim = poppy sim $(2) --top $(1) --seed 1
