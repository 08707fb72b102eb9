rtl/slrx_pkg.sv
rtl/slrx_sincos.sv
rtl/slrx_gold.sv
rtl/slrx_chest_lane.sv
rtl/slrx_dmrs_gen.sv
rtl/slrx_cfar.sv
rtl/slrx_chest.sv
tests/unit/chest/tb_slrx_chest.sv
