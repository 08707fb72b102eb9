rtl/slrx_pkg.sv
rtl/slrx_sincos.sv
