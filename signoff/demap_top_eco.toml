# Profile-3 ECO of demap_top: the frozen top around the ECO partition

design = "design_eco.json"

[files]
synth = "build/synth/demap_top/synth.v"
def = "build/eco/top/final.def"
gds = "build/eco/top/final.gds"

[[macro]]
name = "demap_layer"
lef = "build/eco/layer/views/demap_layer.lef"
gds = "build/eco/layer/final.gds"
lib = { slow = "build/eco/layer/views/demap_layer_slow.lib", typical = "build/eco/layer/views/demap_layer_typical.lib", fast = "build/eco/layer/views/demap_layer_fast.lib" }

[frozen]
start = "build/top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "The top is frozen for the ECO. Its layout is a copy of the base one, and only the partitions inside it change."
