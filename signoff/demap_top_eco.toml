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

# The ECO top's DEF is a copy of the base one, and sign-off refuses a start
# that equals the final layout, so the start is the base top's netlist and
# only the kinds that a netlist shows are held.
[frozen]
start = "build/top/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "The top is frozen for the ECO. Its netlist, ports and clock tree are those of the base revision, and only the partitions inside it change."
