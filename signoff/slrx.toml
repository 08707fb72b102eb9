include = "signoff/slrx.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]   # cfg_clk is core_clk divided by two, edges aligned

[files]
synth = "build/synth/slrx.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# SCAN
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
