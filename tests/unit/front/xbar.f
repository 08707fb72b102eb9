rtl/slrx_pkg.sv
rtl/slrx_clock_gate.sv
rtl/slrx_sram_256x256.sv
sim/fakeram7_256x256.v
sim/ICGx2_ASAP7_75t_L.v
rtl/slrx_xbar_channel.sv
rtl/slrx_xbar.sv
tests/unit/front/tb_slrx_xbar.sv
