# The 1.2 GHz grade of demap_top, on a layout of its own around the grade's
# partitions
include = "signoff/demap_top_1g2.limits.toml"
patience = 4
design = "design_1g2.json"

[files]
synth = "build/1g2/synth/demap_top/synth.v"
def = "build/1g2/top/final.def"
gds = "build/1g2/top/final.gds"

# Assumed bumps: a checkerboard of VDD and VSS at 40 um, 18 columns by 4 rows
# centred on the die, each pad 16 um wide. A pad feeds the two M9 straps of
# its net under it, each at three points. The points are written by the
# layout's report stage (power_sources.toml) from the grid as built.
[power]
# Each partition draws the power of its own whole run (power_mw). Without
# this the top counts a partition only when a run of its own has judged the
# GDS that the top merges.
macro_mw.demap_layer = 20.9
sources.VDD = [
  ["M9", 29.680, 21.067], ["M9", 29.680, 26.400], ["M9", 29.680, 31.733], ["M9", 37.680, 21.067], ["M9", 37.680, 26.400], ["M9", 37.680, 31.733],
  ["M9", 29.680, 101.067], ["M9", 29.680, 106.400], ["M9", 29.680, 111.733], ["M9", 37.680, 101.067], ["M9", 37.680, 106.400], ["M9", 37.680, 111.733],
  ["M9", 69.680, 61.067], ["M9", 69.680, 66.400], ["M9", 69.680, 71.733], ["M9", 77.680, 61.067], ["M9", 77.680, 66.400], ["M9", 77.680, 71.733],
  ["M9", 69.680, 141.067], ["M9", 69.680, 146.400], ["M9", 69.680, 151.733], ["M9", 77.680, 141.067], ["M9", 77.680, 146.400], ["M9", 77.680, 151.733],
  ["M9", 109.680, 21.067], ["M9", 109.680, 26.400], ["M9", 109.680, 31.733], ["M9", 117.680, 21.067], ["M9", 117.680, 26.400], ["M9", 117.680, 31.733],
  ["M9", 109.680, 101.067], ["M9", 109.680, 106.400], ["M9", 109.680, 111.733], ["M9", 117.680, 101.067], ["M9", 117.680, 106.400], ["M9", 117.680, 111.733],
  ["M9", 149.680, 61.067], ["M9", 149.680, 66.400], ["M9", 149.680, 71.733], ["M9", 157.680, 61.067], ["M9", 157.680, 66.400], ["M9", 157.680, 71.733],
  ["M9", 149.680, 141.067], ["M9", 149.680, 146.400], ["M9", 149.680, 151.733], ["M9", 157.680, 141.067], ["M9", 157.680, 146.400], ["M9", 157.680, 151.733],
  ["M9", 189.680, 21.067], ["M9", 189.680, 26.400], ["M9", 189.680, 31.733], ["M9", 197.680, 21.067], ["M9", 197.680, 26.400], ["M9", 197.680, 31.733],
  ["M9", 189.680, 101.067], ["M9", 189.680, 106.400], ["M9", 189.680, 111.733], ["M9", 197.680, 101.067], ["M9", 197.680, 106.400], ["M9", 197.680, 111.733],
  ["M9", 229.680, 61.067], ["M9", 229.680, 66.400], ["M9", 229.680, 71.733], ["M9", 237.680, 61.067], ["M9", 237.680, 66.400], ["M9", 237.680, 71.733],
  ["M9", 229.680, 141.067], ["M9", 229.680, 146.400], ["M9", 229.680, 151.733], ["M9", 237.680, 141.067], ["M9", 237.680, 146.400], ["M9", 237.680, 151.733],
  ["M9", 269.680, 21.067], ["M9", 269.680, 26.400], ["M9", 269.680, 31.733], ["M9", 277.680, 21.067], ["M9", 277.680, 26.400], ["M9", 277.680, 31.733],
  ["M9", 269.680, 101.067], ["M9", 269.680, 106.400], ["M9", 269.680, 111.733], ["M9", 277.680, 101.067], ["M9", 277.680, 106.400], ["M9", 277.680, 111.733],
  ["M9", 309.680, 61.067], ["M9", 309.680, 66.400], ["M9", 309.680, 71.733], ["M9", 317.680, 61.067], ["M9", 317.680, 66.400], ["M9", 317.680, 71.733],
  ["M9", 309.680, 141.067], ["M9", 309.680, 146.400], ["M9", 309.680, 151.733], ["M9", 317.680, 141.067], ["M9", 317.680, 146.400], ["M9", 317.680, 151.733],
  ["M9", 349.680, 21.067], ["M9", 349.680, 26.400], ["M9", 349.680, 31.733], ["M9", 357.680, 21.067], ["M9", 357.680, 26.400], ["M9", 357.680, 31.733],
  ["M9", 349.680, 101.067], ["M9", 349.680, 106.400], ["M9", 349.680, 111.733], ["M9", 357.680, 101.067], ["M9", 357.680, 106.400], ["M9", 357.680, 111.733],
  ["M9", 389.680, 61.067], ["M9", 389.680, 66.400], ["M9", 389.680, 71.733], ["M9", 397.680, 61.067], ["M9", 397.680, 66.400], ["M9", 397.680, 71.733],
  ["M9", 389.680, 141.067], ["M9", 389.680, 146.400], ["M9", 389.680, 151.733], ["M9", 397.680, 141.067], ["M9", 397.680, 146.400], ["M9", 397.680, 151.733],
  ["M9", 429.680, 21.067], ["M9", 429.680, 26.400], ["M9", 429.680, 31.733], ["M9", 437.680, 21.067], ["M9", 437.680, 26.400], ["M9", 437.680, 31.733],
  ["M9", 429.680, 101.067], ["M9", 429.680, 106.400], ["M9", 429.680, 111.733], ["M9", 437.680, 101.067], ["M9", 437.680, 106.400], ["M9", 437.680, 111.733],
  ["M9", 469.680, 61.067], ["M9", 469.680, 66.400], ["M9", 469.680, 71.733], ["M9", 477.680, 61.067], ["M9", 477.680, 66.400], ["M9", 477.680, 71.733],
  ["M9", 469.680, 141.067], ["M9", 469.680, 146.400], ["M9", 469.680, 151.733], ["M9", 477.680, 141.067], ["M9", 477.680, 146.400], ["M9", 477.680, 151.733],
  ["M9", 509.680, 21.067], ["M9", 509.680, 26.400], ["M9", 509.680, 31.733], ["M9", 517.680, 21.067], ["M9", 517.680, 26.400], ["M9", 517.680, 31.733],
  ["M9", 509.680, 101.067], ["M9", 509.680, 106.400], ["M9", 509.680, 111.733], ["M9", 517.680, 101.067], ["M9", 517.680, 106.400], ["M9", 517.680, 111.733],
  ["M9", 549.680, 61.067], ["M9", 549.680, 66.400], ["M9", 549.680, 71.733], ["M9", 557.680, 61.067], ["M9", 557.680, 66.400], ["M9", 557.680, 71.733],
  ["M9", 549.680, 141.067], ["M9", 549.680, 146.400], ["M9", 549.680, 151.733], ["M9", 557.680, 141.067], ["M9", 557.680, 146.400], ["M9", 557.680, 151.733],
  ["M9", 589.680, 21.067], ["M9", 589.680, 26.400], ["M9", 589.680, 31.733], ["M9", 597.680, 21.067], ["M9", 597.680, 26.400], ["M9", 597.680, 31.733],
  ["M9", 589.680, 101.067], ["M9", 589.680, 106.400], ["M9", 589.680, 111.733], ["M9", 597.680, 101.067], ["M9", 597.680, 106.400], ["M9", 597.680, 111.733],
  ["M9", 629.680, 61.067], ["M9", 629.680, 66.400], ["M9", 629.680, 71.733], ["M9", 637.680, 61.067], ["M9", 637.680, 66.400], ["M9", 637.680, 71.733],
  ["M9", 629.680, 141.067], ["M9", 629.680, 146.400], ["M9", 629.680, 151.733], ["M9", 637.680, 141.067], ["M9", 637.680, 146.400], ["M9", 637.680, 151.733],
  ["M9", 669.680, 21.067], ["M9", 669.680, 26.400], ["M9", 669.680, 31.733], ["M9", 677.680, 21.067], ["M9", 677.680, 26.400], ["M9", 677.680, 31.733],
  ["M9", 669.680, 101.067], ["M9", 669.680, 106.400], ["M9", 669.680, 111.733], ["M9", 677.680, 101.067], ["M9", 677.680, 106.400], ["M9", 677.680, 111.733],
  ["M9", 709.680, 61.067], ["M9", 709.680, 66.400], ["M9", 709.680, 71.733], ["M9", 717.680, 61.067], ["M9", 717.680, 66.400], ["M9", 717.680, 71.733],
  ["M9", 709.680, 141.067], ["M9", 709.680, 146.400], ["M9", 709.680, 151.733], ["M9", 717.680, 141.067], ["M9", 717.680, 146.400], ["M9", 717.680, 151.733],
]
sources.VSS = [
  ["M9", 27.080, 61.067], ["M9", 27.080, 66.400], ["M9", 27.080, 71.733], ["M9", 35.080, 61.067], ["M9", 35.080, 66.400], ["M9", 35.080, 71.733],
  ["M9", 27.080, 141.067], ["M9", 27.080, 146.400], ["M9", 27.080, 151.733], ["M9", 35.080, 141.067], ["M9", 35.080, 146.400], ["M9", 35.080, 151.733],
  ["M9", 67.080, 21.067], ["M9", 67.080, 26.400], ["M9", 67.080, 31.733], ["M9", 75.080, 21.067], ["M9", 75.080, 26.400], ["M9", 75.080, 31.733],
  ["M9", 67.080, 101.067], ["M9", 67.080, 106.400], ["M9", 67.080, 111.733], ["M9", 75.080, 101.067], ["M9", 75.080, 106.400], ["M9", 75.080, 111.733],
  ["M9", 107.080, 61.067], ["M9", 107.080, 66.400], ["M9", 107.080, 71.733], ["M9", 115.080, 61.067], ["M9", 115.080, 66.400], ["M9", 115.080, 71.733],
  ["M9", 107.080, 141.067], ["M9", 107.080, 146.400], ["M9", 107.080, 151.733], ["M9", 115.080, 141.067], ["M9", 115.080, 146.400], ["M9", 115.080, 151.733],
  ["M9", 147.080, 21.067], ["M9", 147.080, 26.400], ["M9", 147.080, 31.733], ["M9", 155.080, 21.067], ["M9", 155.080, 26.400], ["M9", 155.080, 31.733],
  ["M9", 147.080, 101.067], ["M9", 147.080, 106.400], ["M9", 147.080, 111.733], ["M9", 155.080, 101.067], ["M9", 155.080, 106.400], ["M9", 155.080, 111.733],
  ["M9", 187.080, 61.067], ["M9", 187.080, 66.400], ["M9", 187.080, 71.733], ["M9", 195.080, 61.067], ["M9", 195.080, 66.400], ["M9", 195.080, 71.733],
  ["M9", 187.080, 141.067], ["M9", 187.080, 146.400], ["M9", 187.080, 151.733], ["M9", 195.080, 141.067], ["M9", 195.080, 146.400], ["M9", 195.080, 151.733],
  ["M9", 227.080, 21.067], ["M9", 227.080, 26.400], ["M9", 227.080, 31.733], ["M9", 235.080, 21.067], ["M9", 235.080, 26.400], ["M9", 235.080, 31.733],
  ["M9", 227.080, 101.067], ["M9", 227.080, 106.400], ["M9", 227.080, 111.733], ["M9", 235.080, 101.067], ["M9", 235.080, 106.400], ["M9", 235.080, 111.733],
  ["M9", 267.080, 61.067], ["M9", 267.080, 66.400], ["M9", 267.080, 71.733], ["M9", 275.080, 61.067], ["M9", 275.080, 66.400], ["M9", 275.080, 71.733],
  ["M9", 267.080, 141.067], ["M9", 267.080, 146.400], ["M9", 267.080, 151.733], ["M9", 275.080, 141.067], ["M9", 275.080, 146.400], ["M9", 275.080, 151.733],
  ["M9", 307.080, 21.067], ["M9", 307.080, 26.400], ["M9", 307.080, 31.733], ["M9", 315.080, 21.067], ["M9", 315.080, 26.400], ["M9", 315.080, 31.733],
  ["M9", 307.080, 101.067], ["M9", 307.080, 106.400], ["M9", 307.080, 111.733], ["M9", 315.080, 101.067], ["M9", 315.080, 106.400], ["M9", 315.080, 111.733],
  ["M9", 347.080, 61.067], ["M9", 347.080, 66.400], ["M9", 347.080, 71.733], ["M9", 355.080, 61.067], ["M9", 355.080, 66.400], ["M9", 355.080, 71.733],
  ["M9", 347.080, 141.067], ["M9", 347.080, 146.400], ["M9", 347.080, 151.733], ["M9", 355.080, 141.067], ["M9", 355.080, 146.400], ["M9", 355.080, 151.733],
  ["M9", 387.080, 21.067], ["M9", 387.080, 26.400], ["M9", 387.080, 31.733], ["M9", 395.080, 21.067], ["M9", 395.080, 26.400], ["M9", 395.080, 31.733],
  ["M9", 387.080, 101.067], ["M9", 387.080, 106.400], ["M9", 387.080, 111.733], ["M9", 395.080, 101.067], ["M9", 395.080, 106.400], ["M9", 395.080, 111.733],
  ["M9", 427.080, 61.067], ["M9", 427.080, 66.400], ["M9", 427.080, 71.733], ["M9", 435.080, 61.067], ["M9", 435.080, 66.400], ["M9", 435.080, 71.733],
  ["M9", 427.080, 141.067], ["M9", 427.080, 146.400], ["M9", 427.080, 151.733], ["M9", 435.080, 141.067], ["M9", 435.080, 146.400], ["M9", 435.080, 151.733],
  ["M9", 467.080, 21.067], ["M9", 467.080, 26.400], ["M9", 467.080, 31.733], ["M9", 475.080, 21.067], ["M9", 475.080, 26.400], ["M9", 475.080, 31.733],
  ["M9", 467.080, 101.067], ["M9", 467.080, 106.400], ["M9", 467.080, 111.733], ["M9", 475.080, 101.067], ["M9", 475.080, 106.400], ["M9", 475.080, 111.733],
  ["M9", 507.080, 61.067], ["M9", 507.080, 66.400], ["M9", 507.080, 71.733], ["M9", 515.080, 61.067], ["M9", 515.080, 66.400], ["M9", 515.080, 71.733],
  ["M9", 507.080, 141.067], ["M9", 507.080, 146.400], ["M9", 507.080, 151.733], ["M9", 515.080, 141.067], ["M9", 515.080, 146.400], ["M9", 515.080, 151.733],
  ["M9", 547.080, 21.067], ["M9", 547.080, 26.400], ["M9", 547.080, 31.733], ["M9", 555.080, 21.067], ["M9", 555.080, 26.400], ["M9", 555.080, 31.733],
  ["M9", 547.080, 101.067], ["M9", 547.080, 106.400], ["M9", 547.080, 111.733], ["M9", 555.080, 101.067], ["M9", 555.080, 106.400], ["M9", 555.080, 111.733],
  ["M9", 587.080, 61.067], ["M9", 587.080, 66.400], ["M9", 587.080, 71.733], ["M9", 595.080, 61.067], ["M9", 595.080, 66.400], ["M9", 595.080, 71.733],
  ["M9", 587.080, 141.067], ["M9", 587.080, 146.400], ["M9", 587.080, 151.733], ["M9", 595.080, 141.067], ["M9", 595.080, 146.400], ["M9", 595.080, 151.733],
  ["M9", 627.080, 21.067], ["M9", 627.080, 26.400], ["M9", 627.080, 31.733], ["M9", 635.080, 21.067], ["M9", 635.080, 26.400], ["M9", 635.080, 31.733],
  ["M9", 627.080, 101.067], ["M9", 627.080, 106.400], ["M9", 627.080, 111.733], ["M9", 635.080, 101.067], ["M9", 635.080, 106.400], ["M9", 635.080, 111.733],
  ["M9", 667.080, 61.067], ["M9", 667.080, 66.400], ["M9", 667.080, 71.733], ["M9", 675.080, 61.067], ["M9", 675.080, 66.400], ["M9", 675.080, 71.733],
  ["M9", 667.080, 141.067], ["M9", 667.080, 146.400], ["M9", 667.080, 151.733], ["M9", 675.080, 141.067], ["M9", 675.080, 146.400], ["M9", 675.080, 151.733],
  ["M9", 707.080, 21.067], ["M9", 707.080, 26.400], ["M9", 707.080, 31.733], ["M9", 715.080, 21.067], ["M9", 715.080, 26.400], ["M9", 715.080, 31.733],
  ["M9", 707.080, 101.067], ["M9", 707.080, 106.400], ["M9", 707.080, 111.733], ["M9", 715.080, 101.067], ["M9", 715.080, 106.400], ["M9", 715.080, 111.733],
]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "demap_layer"
lef = "build/1g2/layer/views/demap_layer.lef"
gds = "build/1g2/layer/final.gds"
lib = { slow = "build/1g2/layer/views/demap_layer_slow.lib", typical = "build/1g2/layer/views/demap_layer_typical.lib", fast = "build/1g2/layer/views/demap_layer_fast.lib" }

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
sdc = ["constraints/demap_top_io.sdc", "constraints/demap_top_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_top_io.sdc", "constraints/demap_top_1g2.sdc"]

# APB inputs that the RTL leaves unread
[[allow]]
what = "unread_input"
names = ["penable", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]",
  "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]",
  "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the slave starts an access on psel and holds 16-bit registers, so penable and pwdata[31:16] are unread by design"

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
