include = ["signoff/tce.limits.toml", "signoff/tce.sources.toml"]
design = "design.json"

# A trial layout from another folder is judged with -D final=FOLDER.
[vars]
final = "build/final"

[files]
synth = "build/synth/tce.v"
odb = "$final/tce.odb"
gds = "$final/tce.gds"

# The stack ends at M7: the layout is made with the technology LEF that the
# kit set-up writes, and is judged against it.
[platform]
lef = [
    "build/kit/asap7_tech_7m.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement, so the synthesized netlist has no scan path"

# RESETS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous chip resets, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
to = ["u_rst_core.sync_first", "u_rst_axi.sync_first"]
modes = ["shift"]
reason = "the shift mode times scan_en as data, so its capture cycles reach each reset's first synchronizer flop through the scan flop's functional input, as in the function mode"

# PORTS THAT CARRY NO INFORMATION

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "every register and window word is 32 bits and word-aligned, so the byte offset is not decoded, and the block grants every access type, so the protection bits are not read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"
