rtl/slrx_pkg.sv
rtl/slrx_sincos.sv
rtl/slrx_gold.sv
rtl/slrx_xbar_channel.sv
rtl/slrx_xbar.sv
rtl/slrx_viterbi_llr.sv
rtl/slrx_viterbi_sums.sv
rtl/slrx_viterbi_acs.sv
rtl/slrx_viterbi_traceback.sv
rtl/slrx_viterbi.sv
rtl/slrx_ingress.sv
rtl/slrx_mrc_lane.sv
rtl/slrx_mrc.sv
rtl/slrx_regs.sv
rtl/slrx_clock_gate.sv
rtl/slrx_reset_sync.sv
rtl/slrx_sram_256x256.sv
rtl/slrx_sram_256x64.sv
rtl/slrx_seq.sv
rtl/slrx_llr_port.sv
rtl/slrx.sv
rtl/slrx_demap_scale.sv
rtl/slrx_demap_scramble.sv
rtl/slrx_demap_levels.sv
rtl/slrx_demap_llr.sv
rtl/slrx_demap.sv
rtl/slrx_agc_scale.sv
rtl/slrx_chest_lane.sv
rtl/slrx_dmrs_gen.sv
rtl/slrx_cfar.sv
rtl/slrx_chest.sv
rtl/slrx_idft_plan.sv
rtl/slrx_idft_rotate.sv
rtl/slrx_idft_butterfly.sv
rtl/slrx_idft.sv
