rtl/slrx_pkg.sv
rtl/slrx_ingress.sv
tests/unit/front/tb_slrx_ingress.sv
