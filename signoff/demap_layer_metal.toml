# Metal revision of demap_layer, on the routed base layout of release 1.2

design = "designs/demap_layer_metal.json"

# Equivalence takes the patched RTL's synthesis. The layout is not built
# from it: the spare map carries the change into the base layout.
[files]
synth = "build/metal/synth/demap_layer/synth.v"
def = "build/metal/layer/final.def"
gds = "build/metal/layer/final.gds"

[frozen]
start = "build/layer/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "A metal-only fix: spare cells already in the base take the new logic, so every cell, fill and decap stays in place, the clock tree and the pins stay, and only wires and vias on M1 to M4 (V1 to V3) change. The layers listed are those of the base."

# Only the nets whose pins the fix changes are routed again: 36 since the
# count advances from the ew_first register, which adds its QN net and the
# inverter's new net to the 34 of release 1.3.
[[goal]]
figure = "nets_rerouted"
max = 36
