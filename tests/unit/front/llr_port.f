rtl/slrx_llr_port.sv
tests/unit/front/tb_slrx_llr_port.sv
