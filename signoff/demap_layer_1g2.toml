# The 1.2 GHz grade of demap_layer, on a layout of its own
include = "signoff/demap_layer_1g2.limits.toml"
design = "designs/demap_layer_1g2.json"

[files]
synth = "build/1g2/synth/demap_layer/synth.v"
def = "build/1g2/layer/final.def"
gds = "build/1g2/layer/final.gds"

[[macro]]
name = "fakeram_256x64"

# Every port is registered inside the partition. The spine keeps 60% of the
# cycle for its register and wire, and the partition gets the rest.
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 18

[[mode]]
name = "func"
sdc = ["constraints/demap_layer_io.sdc", "constraints/demap_layer_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_layer_io.sdc", "constraints/demap_layer_1g2.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low; flops are swapped for scan flops and stitched into chains after placement"

# Config words use at most bits 8:0 (thresholds, layer enable, N_PRB), so
# synthesis drops the upper bits of the config register and leaves bits 15:9
# of the port without a load.
[[allow]]
what = "unread_input"
names = ["cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "config words carry at most 9 bits (cfg_data[8:0]); bits 15:9 are reserved on the port and have no reader"
