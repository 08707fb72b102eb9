rtl/slrx_regs.sv
tests/unit/front/tb_slrx_regs.sv
