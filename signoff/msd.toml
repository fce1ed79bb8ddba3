include = "signoff/msd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/msd/synth.v"
def = "build/msd/final.def"
gds = "build/msd/final.gds"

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
