{
  "top": "slrx",
  "files": [
    "rtl/slrx_pkg.sv",
    "rtl/slrx_sincos.sv",
    "rtl/slrx_gold.sv",
    "rtl/slrx_xbar_channel.sv",
    "rtl/slrx_xbar.sv",
    "rtl/slrx_viterbi_llr.sv",
    "rtl/slrx_viterbi_sums.sv",
    "rtl/slrx_viterbi_acs.sv",
    "rtl/slrx_viterbi_traceback.sv",
    "rtl/slrx_viterbi.sv",
    "rtl/slrx_ingress.sv",
    "rtl/slrx_mrc_lane.sv",
    "rtl/slrx_mrc.sv",
    "rtl/slrx_regs.sv",
    "rtl/slrx_clock_gate.sv",
    "rtl/slrx_reset_sync.sv",
    "rtl/slrx_sram_256x256.sv",
    "rtl/slrx_sram_256x64.sv",
    "rtl/slrx_seq.sv",
    "rtl/slrx_llr_port.sv",
    "rtl/slrx.sv",
    "rtl/slrx_demap_scale.sv",
    "rtl/slrx_demap_scramble.sv",
    "rtl/slrx_demap_levels.sv",
    "rtl/slrx_demap_llr.sv",
    "rtl/slrx_demap.sv",
    "rtl/slrx_agc_scale.sv",
    "rtl/slrx_chest_lane.sv",
    "rtl/slrx_dmrs_gen.sv",
    "rtl/slrx_cfar.sv",
    "rtl/slrx_chest.sv",
    "rtl/slrx_idft_plan.sv",
    "rtl/slrx_idft_rotate.sv",
    "rtl/slrx_idft_butterfly.sv",
    "rtl/slrx_idft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slrx_tb",
    "files": [
      "tb/slrx_tb_fft.sv",
      "tb/slrx_tb_sink.sv",
      "tb/slrx_tb_axil.sv",
      "tb/slrx_tb_ports.sv",
      "tb/slrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=two_ues",
      "+test=false_alarm",
      "+test=heaviest",
      "+test=zeros_over_ones",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=overrun",
      "+test=commit",
      "+test=backpressure +seed=1",
      "+test=large_and_small",
      "+test=overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slrx_model/subframe.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/slrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subframe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
