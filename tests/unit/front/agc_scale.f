rtl/slrx_pkg.sv
rtl/slrx_agc_scale.sv
tests/unit/front/tb_slrx_agc_scale.sv
