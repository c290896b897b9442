# Metal revision of demap_top: ID bit 0 moved to its tie-high, with the
# metal revision's partitions inside

design = "design_metal.json"

# Equivalence takes the patched RTL's synthesis; the layout is the base's
# with one net rewired.
[files]
synth = "build/metal/synth/demap_top/synth.v"
def = "build/metal/top/final.def"
gds = "build/metal/top/final.gds"

[[macro]]
name = "demap_layer"
lef = "build/metal/layer/views/demap_layer.lef"
gds = "build/metal/layer/final.gds"
lib = { slow = "build/metal/layer/views/demap_layer_slow.lib", typical = "build/metal/layer/views/demap_layer_typical.lib", fast = "build/metal/layer/views/demap_layer_fast.lib" }

# The tie-high stands two rows below the load, and M1 and M2 carry the
# rails at every row boundary, so the one rewired net climbs to M3. V3 and
# every layer above stay as in the base.
[frozen]
start = "build/top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "A metal-only fix: ID bit 0 moves from its tie-low to the tie-high placed for it, so every cell, fill and decap stays in place, the clock tree and the pins stay, and only wires and vias on M1 to M3 change."

[[goal]]
figure = "nets_rerouted"
max = 1
