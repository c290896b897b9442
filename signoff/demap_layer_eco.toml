# Profile-3 ECO of demap_layer, on the routed base layout

design = "designs/demap_layer_eco.json"

# Equivalence takes the patched RTL's synthesis, whose cones the ECO copied
# into the base layout.
[files]
synth = "build/eco/synth/demap_layer/synth.v"
def = "build/eco/layer/final.def"
gds = "build/eco/layer/final.gds"

[frozen]
start = "build/layer/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_back.u_quantizer.history*"]
reason = "The ECO adds the new cones and one flop to the routed base and removes the old cones' gates, so netlist, logic and placement change by design. Ports, pin shapes, outline and the clock tree stay. The history flop is the one new sink, on an existing leaf."

# At most 250 cells of the partition may be added or moved.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250
