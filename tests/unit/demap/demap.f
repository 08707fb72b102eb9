rtl/slrx_pkg.sv
rtl/slrx_demap_scale.sv
rtl/slrx_demap_scramble.sv
rtl/slrx_demap_levels.sv
rtl/slrx_demap_llr.sv
rtl/slrx_demap.sv
tests/unit/demap/tb_slrx_demap.sv
