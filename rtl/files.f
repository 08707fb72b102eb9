rtl/slrx_pkg.sv
rtl/slrx_sincos.sv
rtl/slrx_xbar_channel.sv
rtl/slrx_xbar.sv
rtl/slrx_ingress.sv
