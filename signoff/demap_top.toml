include = "signoff/demap_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/demap_top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "demap_layer"
lef = "build/layer/views/demap_layer.lef"
gds = "build/layer/final.gds"
lib = { slow = "build/layer/views/demap_layer_slow.lib", typical = "build/layer/views/demap_layer_typical.lib", fast = "build/layer/views/demap_layer_fast.lib" }

# Scan data moves only in shift mode, so in func mode the test ports keep 10%
# of their clock outside
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# Every port in shift mode at 40% of its clock outside; drivers and loads of
# every port
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/demap_top_io.sdc", "constraints/demap_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_top_io.sdc", "constraints/demap_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low; flops are swapped for scan flops and stitched into chains after placement"

# APB request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_apb.ack_q"]
modes = ["func"]
reason = "request/acknowledge handshake between pclk and clk, each level through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q*", "u_apb.wdata_q*", "u_apb.write_q", "u_apb.rdata_q*", "u_apb.err_q"]
modes = ["func"]
reason = "held stable while the request or acknowledge is high, and read only after the synchronized level arrives"

# core reset seen from the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.sync"]
modes = ["func"]
reason = "synchronized core reset flag into pclk through a sync_2ff, so that accesses end with pslverr during core reset"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous port resets, asserted at once and released through reset_sync in their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode passes the port resets around the reset synchronizers so that scan controls them"
