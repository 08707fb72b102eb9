kind = "block"
kit = "asap7"
cells = 104000                 # twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3                # per rail, at full load

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram7_256x256 = 4.0         # each subframe buffer bank at full load
fakeram_256x64 = 1.0           # survivor memory at full load

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176           # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.882353           # 531.25 MHz, core_clk divided by two
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = ["s_axis_fft_*"]        # FFT sample stream, west edge
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["m_axis_llr_*", "m_axis_sci_*"]   # LLR and SCI streams, east edge
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["s_axil_*", "cfg_irq"] # register interface, north edge, on cfg_clk
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]

[[timing.port]]
name = ["scan_*"]              # test access, every mode
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"                     # tester budget on every port in shift
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"                     # neighbouring logic at the boundary
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_subframe_cycles"   # FIGURE subframe_cycles, workload run, LANES = 2
max = 17000

# OUTLINE
# Fixed at the RTL freeze: 46% starting utilization of the scan netlist and
# the memories at 1.4:1 gives a die of 393.44 x 282.96 um.
[[goal]]
figure = "die_area_um2"
min = 111300
max = 111330

[[goal]]
figure = "die_width_um"
min = 393.4
max = 393.5

[[goal]]
figure = "die_height_um"
min = 282.9
max = 283.0
