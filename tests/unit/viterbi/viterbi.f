rtl/slrx_pkg.sv
rtl/slrx_sram_256x64.sv
sim/fakeram_256x64.v
rtl/slrx_viterbi_llr.sv
rtl/slrx_viterbi_sums.sv
rtl/slrx_viterbi_acs.sv
rtl/slrx_viterbi_traceback.sv
rtl/slrx_viterbi.sv
tests/unit/viterbi/tb_slrx_viterbi.sv
