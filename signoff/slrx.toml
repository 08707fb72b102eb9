include = "signoff/slrx.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]   # cfg_clk is core_clk divided by two, edges aligned

[vars]
layout = "build/flow"          # -D layout=FOLDER judges another layout run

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
