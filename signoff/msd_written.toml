include = "signoff/msd.limits.toml"
name = "msd"
design = "build/msd_written/design.json"
patience = 3

[files]
synth = "build/msd_written/synth.v"
def = "build/msd_written/final.def"
gds = "build/msd_written/final.gds"

# Release 1.2 is an ECO on the routed layout of release 1.1 (build/msd_eco/final.def). It adds the written flags,
# their held copy, the core's load gates and the flags' input buffers, and moves nothing.
[frozen]
start = "build/msd_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr.written*", "u_csr.xfer_written*"]
reason = "the 18 new registers are sinks of three existing pclk leaves (clknet_leaf_3_pclk, clknet_leaf_7_pclk and clknet_leaf_8_pclk); the tree's cells, places and other sinks are unchanged"

# the 176 cells of the change (18 scan flops, the gates of eco/written/*_gates.sv and 16 input buffers) and no
# other cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 176

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# at most twice the 447 nets that the change touches, for the neighbours that the router moves to fit them
[[goal]]
figure = "nets_rerouted"
max = 894

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[platform]
lef = ["build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7_7m/lef/fakeregfile_128x64.lef"
model = ["tb/model/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7_7m/lef/fakeregfile_64x64.lef"
model = ["tb/model/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are 32-bit words, so the byte offset in apb_paddr[1:0] is ignored (doc/interface.rst)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through the two-flop reset synchronizer of pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request*", "u_csr.acknowledge*", "u_csr.core_ready*", "u_csr.config_loaded"]
reason = "request and acknowledge of the four-phase handshake, the core's ready flag and its configuration-loaded flag each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.xfer_config", "u_csr.xfer_write", "u_csr.xfer_address*", "u_csr.xfer_data*", "u_csr.xfer_settings*",
        "u_csr.response_*"]
reason = "transfer and answer words are held stable while the request or the acknowledge is high, and are taken only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.xfer_written*"]
reason = "the written flags that a configuration transfer carries are loaded with its settings when the transfer starts and held until the acknowledge, so the core takes them only after the request's synchronizer, as it takes the settings"
