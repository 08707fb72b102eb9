rtl/slrx_mrc_lane.sv
rtl/slrx_mrc.sv
tests/unit/mrc/tb_slrx_mrc.sv
