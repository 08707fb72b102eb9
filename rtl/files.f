rtl/slrx_pkg.sv
rtl/slrx_sincos.sv
rtl/slrx_xbar_channel.sv
rtl/slrx_xbar.sv
rtl/slrx_gold.sv
rtl/slrx_viterbi_llr.sv
rtl/slrx_viterbi_sums.sv
rtl/slrx_viterbi_acs.sv
rtl/slrx_viterbi_traceback.sv
rtl/slrx_viterbi.sv
rtl/slrx_ingress.sv
rtl/slrx_mrc_lane.sv
rtl/slrx_mrc.sv
rtl/slrx_regs.sv
