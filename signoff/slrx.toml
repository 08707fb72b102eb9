include = ["signoff/slrx.limits.toml", "$power_sources"]
design = "design.json"
patience = 4                   # 230,000 cells: every tool gets four times its time
related_clocks = [["core_clk", "cfg_clk"]]   # cfg_clk is core_clk divided by two, edges aligned

[vars]
layout = "build/flow"          # -D layout=FOLDER judges another layout run
power_sources = "signoff/slrx_sources.toml"   # -D power_sources=FILE feeds the rails at other points

[files]
synth = "build/synth/slrx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/slrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slrx_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from the SoC, released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "shift mode takes both resets straight from their pins around the synchronizers, so the tester controls them"

# PORTS THAT THE INTERFACE FIXES
[[allow]]
what = "constant_output"
names = ["m_axis_sci_tlast"]
reason = "each SCI is a packet of one beat, so tlast is always high"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access to the register file is answered OKAY, unmapped addresses too"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers sit at word addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
         "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
         "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no register has a writable bit above bit 19, so the top byte lane and its strobe are never stored"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and scan_mode low"

# POWER
[power]
workload = "test=workload"
mode = "func"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
