// LTE-V2X sidelink PSCCH/PSSCH receiver, one flat block.
module slrx
  import slrx_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // FFT SAMPLES
  input  logic [63:0] s_axis_fft_tdata,
  input  logic        s_axis_fft_tvalid,
  output logic        s_axis_fft_tready,
  input  logic        s_axis_fft_tlast,
  input  logic        s_axis_fft_tuser,

  // LLRS
  output logic [47:0] m_axis_llr_tdata,
  output logic        m_axis_llr_tvalid,
  input  logic        m_axis_llr_tready,
  output logic        m_axis_llr_tlast,
  output logic [7:0]  m_axis_llr_tuser,

  // SCI
  output logic [63:0] m_axis_sci_tdata,
  output logic        m_axis_sci_tvalid,
  input  logic        m_axis_sci_tready,
  output logic        m_axis_sci_tlast,

  // REGISTERS
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        cfg_irq,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  slrx_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  slrx_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // The chains are stitched after placement and drive these ports.
  assign scan_out = '0;

  // CROSSBAR PORTS
  logic [NUM_PORTS-1:0]         port_req;
  logic [NUM_PORTS-1:0]         port_we;
  logic [NUM_PORTS-1:0][10:0]   port_addr;
  logic [NUM_PORTS-1:0][255:0]  port_wdata;
  logic [NUM_PORTS-1:0]         port_gnt;
  logic [NUM_PORTS-1:0]         port_rvalid;
  logic [NUM_PORTS-1:0][255:0]  port_rdata;

  // SEQUENCER SIGNALS
  logic        abort;
  logic        subframe_start;
  logic        symbol_done;
  logic [3:0]  symbol_index;
  logic        framing_error;
  logic        power_valid;
  logic [47:0] power0_ant0;
  logic [47:0] power0_ant1;
  logic [47:0] power1_ant0;
  logic [47:0] power1_ant1;
  logic [15:0] gain_ant0;
  logic [15:0] gain_ant1;
  logic [3:0]  subframe_number;

  logic agc_start;
  logic agc_busy;
  logic chest_start;
  logic chest_busy;
  logic mrc_start;
  logic mrc_busy;
  logic idft_start;
  logic idft_busy;
  logic demap_start;
  logic demap_busy;
  logic viterbi_start;
  logic viterbi_busy;

  logic agc_clock_enable;
  logic chest_clock_enable;
  logic mrc_clock_enable;
  logic idft_clock_enable;
  logic demap_clock_enable;
  logic viterbi_clock_enable;
  logic agc_clk;
  logic chest_clk;
  logic mrc_clk;
  logic idft_clk;
  logic demap_clk;
  logic viterbi_clk;
  logic process_clock_enable;
  logic process_clk;
  logic xbar_unit_pending;

  logic [1:0]  chest_job;
  logic [9:0]  chest_first_subcarrier;
  logic [9:0]  chest_length;
  logic [3:0]  chest_symbol;
  logic [1:0]  chest_cyclic_shift;
  logic [15:0] chest_n_id;
  logic [3:0]  cfar_rank;
  logic [7:0]  cfar_scale;
  logic        chest_result_valid;
  logic        chest_result_pass;
  logic [1:0]  chest_result_shift;
  logic [31:0] chest_result_energy;

  logic        mrc_pscch;
  logic [3:0]  mrc_symbol;
  logic [9:0]  mrc_first_subcarrier;
  logic [9:0]  mrc_length;
  logic [3:0]  mrc_shift;
  logic        mrc_gain_valid;
  logic [31:0] mrc_gain_sum;

  logic [9:0]  idft_length;
  logic [13:0] idft_source;
  logic [13:0] idft_destination;
  logic [10:0] idft_work_base;

  logic [9:0]  demap_first_subcarrier;
  logic [9:0]  demap_length;
  logic [1:0]  demap_modulation;
  logic [15:0] demap_n_id;
  logic [3:0]  demap_candidate;
  logic [3:0]  llr_shift;
  logic [3:0]  symbol0_weight;
  logic [31:0] demap_gain_sum [0:8];

  logic        overlap_start;
  logic        overlap_busy;
  logic [47:0] demap_tdata;
  logic        demap_tvalid;
  logic        demap_tready;
  logic        demap_tlast;
  logic [7:0]  demap_tuser;

  logic [1:0]  viterbi_job;
  logic [3:0]  viterbi_candidate;
  logic [3:0]  viterbi_column;
  logic        viterbi_first;
  logic [3:0]  pscch_llr_shift;
  logic        viterbi_result_valid;
  logic        viterbi_result_crc_ok;
  logic [31:0] viterbi_result_sci;
  logic [15:0] viterbi_result_n_id;

  // REGISTER FILE SIGNALS
  logic [6:0]  cfg_first_prb;
  logic [5:0]  cfg_subchannel_size;
  logic [3:0]  cfg_subchannels;
  logic [9:0]  cfg_candidates;
  logic [3:0]  cfg_cfar_rank;
  logic [7:0]  cfg_cfar_scale;
  logic [3:0]  cfg_mrc_shift;
  logic [3:0]  cfg_pscch_llr_shift;
  logic [3:0]  cfg_llr_shift;
  logic [3:0]  cfg_symbol0_weight;
  logic [3:0]  cfg_subframe_number;
  logic        cfg_commit_toggle;
  logic        commit_done_toggle;
  logic [3:0]  event_toggle;
  logic        status_busy;
  logic [3:0]  status_subframe_number;
  logic [15:0] count_subframes;
  logic [15:0] count_cfar_passes;
  logic [15:0] count_sci_ok;
  logic [15:0] count_sci_failed;
  logic [15:0] count_aborts;
  logic [15:0] count_framing_errors;
  logic [15:0] count_pssch_overlaps;

  // UNIT CLOCK GATES
  slrx_clock_gate u_agc_gate (
    .clk         (core_clk),
    .enable      (agc_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (agc_clk)
  );

  slrx_clock_gate u_chest_gate (
    .clk         (core_clk),
    .enable      (chest_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chest_clk)
  );

  slrx_clock_gate u_mrc_gate (
    .clk         (core_clk),
    .enable      (mrc_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mrc_clk)
  );

  slrx_clock_gate u_idft_gate (
    .clk         (core_clk),
    .enable      (idft_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (idft_clk)
  );

  slrx_clock_gate u_demap_gate (
    .clk         (core_clk),
    .enable      (demap_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (demap_clk)
  );

  slrx_clock_gate u_viterbi_gate (
    .clk         (core_clk),
    .enable      (viterbi_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (viterbi_clk)
  );

  // PROCESSING CLOCK GATE
  // Job side of the sequencer and unit side of the crossbar. It sits beside
  // the unit gates at the same depth rather than above them, to keep skew
  // between the branches down.
  slrx_clock_gate u_process_gate (
    .clk         (core_clk),
    .enable      (process_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (process_clk)
  );

  // INGRESS
  slrx_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .s_axis_tdata   (s_axis_fft_tdata),
    .s_axis_tvalid  (s_axis_fft_tvalid),
    .s_axis_tready  (s_axis_fft_tready),
    .s_axis_tlast   (s_axis_fft_tlast),
    .s_axis_tuser   (s_axis_fft_tuser),
    .mem_req        (port_req[PORT_INGRESS]),
    .mem_we         (port_we[PORT_INGRESS]),
    .mem_addr       (port_addr[PORT_INGRESS]),
    .mem_wdata      (port_wdata[PORT_INGRESS]),
    .mem_gnt        (port_gnt[PORT_INGRESS]),
    .subframe_start (subframe_start),
    .symbol_done    (symbol_done),
    .symbol_index   (symbol_index),
    .framing_error  (framing_error),
    .power_valid    (power_valid),
    .power0_ant0    (power0_ant0),
    .power0_ant1    (power0_ant1),
    .power1_ant0    (power1_ant0),
    .power1_ant1    (power1_ant1)
  );

  // SYMBOL-0 GAIN
  slrx_agc_scale u_agc_scale (
    .clk         (agc_clk),
    .rst_n       (core_rst_sync_n),
    .abort       (abort),
    .start       (agc_start),
    .busy        (agc_busy),
    .power0_ant0 (power0_ant0),
    .power0_ant1 (power0_ant1),
    .power1_ant0 (power1_ant0),
    .power1_ant1 (power1_ant1),
    .gain_ant0   (gain_ant0),
    .gain_ant1   (gain_ant1)
  );

  // CHANNEL ESTIMATION, DMRS AND OS-CFAR
  slrx_chest u_chest (
    .clk              (chest_clk),
    .rst_n            (core_rst_sync_n),
    .abort            (abort),
    .start            (chest_start),
    .busy             (chest_busy),
    .job              (chest_job),
    .first_subcarrier (chest_first_subcarrier),
    .length           (chest_length),
    .symbol           (chest_symbol),
    .cyclic_shift     (chest_cyclic_shift),
    .n_id             (chest_n_id),
    .subframe_number  (subframe_number),
    .cfar_rank        (cfar_rank),
    .cfar_scale       (cfar_scale),
    .result_valid     (chest_result_valid),
    .result_pass      (chest_result_pass),
    .result_shift     (chest_result_shift),
    .result_energy    (chest_result_energy),
    .mem_req          (port_req[PORT_CHEST]),
    .mem_we           (port_we[PORT_CHEST]),
    .mem_addr         (port_addr[PORT_CHEST]),
    .mem_wdata        (port_wdata[PORT_CHEST]),
    .mem_gnt          (port_gnt[PORT_CHEST]),
    .mem_rvalid       (port_rvalid[PORT_CHEST]),
    .mem_rdata        (port_rdata[PORT_CHEST])
  );

  // COMBINING
  slrx_mrc u_mrc (
    .clk              (mrc_clk),
    .rst_n            (core_rst_sync_n),
    .abort            (abort),
    .start            (mrc_start),
    .busy             (mrc_busy),
    .pscch            (mrc_pscch),
    .symbol           (mrc_symbol),
    .first_subcarrier (mrc_first_subcarrier),
    .length           (mrc_length),
    .mrc_shift        (mrc_shift),
    .gain_ant0        (gain_ant0),
    .gain_ant1        (gain_ant1),
    .gain_valid       (mrc_gain_valid),
    .gain_sum         (mrc_gain_sum),
    .mem_a_req        (port_req[PORT_MRC_A]),
    .mem_a_we         (port_we[PORT_MRC_A]),
    .mem_a_addr       (port_addr[PORT_MRC_A]),
    .mem_a_wdata      (port_wdata[PORT_MRC_A]),
    .mem_a_gnt        (port_gnt[PORT_MRC_A]),
    .mem_a_rvalid     (port_rvalid[PORT_MRC_A]),
    .mem_a_rdata      (port_rdata[PORT_MRC_A]),
    .mem_b_req        (port_req[PORT_MRC_B]),
    .mem_b_we         (port_we[PORT_MRC_B]),
    .mem_b_addr       (port_addr[PORT_MRC_B]),
    .mem_b_wdata      (port_wdata[PORT_MRC_B]),
    .mem_b_gnt        (port_gnt[PORT_MRC_B]),
    .mem_b_rvalid     (port_rvalid[PORT_MRC_B]),
    .mem_b_rdata      (port_rdata[PORT_MRC_B])
  );

  // INVERSE DFT
  slrx_idft u_idft (
    .clk          (idft_clk),
    .rst_n        (core_rst_sync_n),
    .abort        (abort),
    .start        (idft_start),
    .busy         (idft_busy),
    .length       (idft_length),
    .source       (idft_source),
    .destination  (idft_destination),
    .work_base    (idft_work_base),
    .mem_rd_req    (port_req[PORT_IDFT_RD]),
    .mem_rd_we     (port_we[PORT_IDFT_RD]),
    .mem_rd_addr   (port_addr[PORT_IDFT_RD]),
    .mem_rd_wdata  (port_wdata[PORT_IDFT_RD]),
    .mem_rd_gnt    (port_gnt[PORT_IDFT_RD]),
    .mem_rd_rvalid (port_rvalid[PORT_IDFT_RD]),
    .mem_rd_rdata  (port_rdata[PORT_IDFT_RD]),
    .mem_wr_req    (port_req[PORT_IDFT_WR]),
    .mem_wr_we     (port_we[PORT_IDFT_WR]),
    .mem_wr_addr   (port_addr[PORT_IDFT_WR]),
    .mem_wr_wdata  (port_wdata[PORT_IDFT_WR]),
    .mem_wr_gnt    (port_gnt[PORT_IDFT_WR]),
    .mem_wr_rvalid (port_rvalid[PORT_IDFT_WR]),
    .mem_wr_rdata  (port_rdata[PORT_IDFT_WR])
  );

  // DEMAPPER
  slrx_demap u_demap (
    .clk              (demap_clk),
    .rst_n            (core_rst_sync_n),
    .abort            (abort),
    .start            (demap_start),
    .busy             (demap_busy),
    .first_subcarrier (demap_first_subcarrier),
    .length           (demap_length),
    .modulation       (demap_modulation),
    .n_id             (demap_n_id),
    .subframe_number  (subframe_number),
    .candidate        (demap_candidate),
    .llr_shift        (llr_shift),
    .symbol0_weight   (symbol0_weight),
    .gain_sum         (demap_gain_sum),
    .m_axis_tdata     (demap_tdata),
    .m_axis_tvalid    (demap_tvalid),
    .m_axis_tready    (demap_tready),
    .m_axis_tlast     (demap_tlast),
    .m_axis_tuser     (demap_tuser),
    .mem_req          (port_req[PORT_DEMAP]),
    .mem_we           (port_we[PORT_DEMAP]),
    .mem_addr         (port_addr[PORT_DEMAP]),
    .mem_wdata        (port_wdata[PORT_DEMAP]),
    .mem_gnt          (port_gnt[PORT_DEMAP]),
    .mem_rvalid       (port_rvalid[PORT_DEMAP]),
    .mem_rdata        (port_rdata[PORT_DEMAP])
  );

  // LLR PORT
  slrx_llr_port u_llr_port (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .abort         (abort),
    .demap_busy    (demap_busy),
    .start         (overlap_start),
    .busy          (overlap_busy),
    .candidate     (demap_candidate),
    .modulation    (demap_modulation),
    .s_axis_tdata  (demap_tdata),
    .s_axis_tvalid (demap_tvalid),
    .s_axis_tready (demap_tready),
    .s_axis_tlast  (demap_tlast),
    .s_axis_tuser  (demap_tuser),
    .m_axis_tdata  (m_axis_llr_tdata),
    .m_axis_tvalid (m_axis_llr_tvalid),
    .m_axis_tready (m_axis_llr_tready),
    .m_axis_tlast  (m_axis_llr_tlast),
    .m_axis_tuser  (m_axis_llr_tuser)
  );

  // SCI DECODER
  slrx_viterbi u_viterbi (
    .clk              (viterbi_clk),
    .rst_n            (core_rst_sync_n),
    .abort            (abort),
    .start            (viterbi_start),
    .busy             (viterbi_busy),
    .job              (viterbi_job),
    .candidate        (viterbi_candidate),
    .column           (viterbi_column),
    .first            (viterbi_first),
    .pscch_llr_shift  (pscch_llr_shift),
    .result_valid     (viterbi_result_valid),
    .result_crc_ok    (viterbi_result_crc_ok),
    .result_sci       (viterbi_result_sci),
    .result_n_id      (viterbi_result_n_id),
    .m_axis_tdata     (m_axis_sci_tdata),
    .m_axis_tvalid    (m_axis_sci_tvalid),
    .m_axis_tready    (m_axis_sci_tready),
    .m_axis_tlast     (m_axis_sci_tlast),
    .mem_req          (port_req[PORT_VITERBI]),
    .mem_we           (port_we[PORT_VITERBI]),
    .mem_addr         (port_addr[PORT_VITERBI]),
    .mem_wdata        (port_wdata[PORT_VITERBI]),
    .mem_gnt          (port_gnt[PORT_VITERBI]),
    .mem_rvalid       (port_rvalid[PORT_VITERBI]),
    .mem_rdata        (port_rdata[PORT_VITERBI])
  );

  // SEQUENCER
  slrx_seq u_seq (
    .clk                    (core_clk),
    .process_clk            (process_clk),
    .rst_n                  (core_rst_sync_n),
    .cfg_first_prb          (cfg_first_prb),
    .cfg_subchannel_size    (cfg_subchannel_size),
    .cfg_subchannels        (cfg_subchannels),
    .cfg_candidates         (cfg_candidates),
    .cfg_cfar_rank          (cfg_cfar_rank),
    .cfg_cfar_scale         (cfg_cfar_scale),
    .cfg_mrc_shift          (cfg_mrc_shift),
    .cfg_pscch_llr_shift    (cfg_pscch_llr_shift),
    .cfg_llr_shift          (cfg_llr_shift),
    .cfg_symbol0_weight     (cfg_symbol0_weight),
    .cfg_subframe_number    (cfg_subframe_number),
    .cfg_commit_toggle      (cfg_commit_toggle),
    .commit_done_toggle     (commit_done_toggle),
    .event_toggle           (event_toggle),
    .status_busy            (status_busy),
    .status_subframe_number (status_subframe_number),
    .count_subframes        (count_subframes),
    .count_cfar_passes      (count_cfar_passes),
    .count_sci_ok           (count_sci_ok),
    .count_sci_failed       (count_sci_failed),
    .count_aborts           (count_aborts),
    .count_framing_errors   (count_framing_errors),
    .count_pssch_overlaps   (count_pssch_overlaps),
    .subframe_start         (subframe_start),
    .symbol_done            (symbol_done),
    .symbol_index           (symbol_index),
    .framing_error          (framing_error),
    .power_valid            (power_valid),
    .abort                  (abort),
    .agc_start              (agc_start),
    .agc_busy               (agc_busy),
    .chest_start            (chest_start),
    .chest_busy             (chest_busy),
    .mrc_start              (mrc_start),
    .mrc_busy               (mrc_busy),
    .idft_start             (idft_start),
    .idft_busy              (idft_busy),
    .demap_start            (demap_start),
    .demap_busy             (demap_busy),
    .viterbi_start          (viterbi_start),
    .viterbi_busy           (viterbi_busy),
    .overlap_start          (overlap_start),
    .overlap_busy           (overlap_busy),
    .agc_clock_enable       (agc_clock_enable),
    .chest_clock_enable     (chest_clock_enable),
    .mrc_clock_enable       (mrc_clock_enable),
    .idft_clock_enable      (idft_clock_enable),
    .demap_clock_enable     (demap_clock_enable),
    .viterbi_clock_enable   (viterbi_clock_enable),
    .process_clock_enable   (process_clock_enable),
    .xbar_unit_pending      (xbar_unit_pending),
    .chest_job              (chest_job),
    .chest_first_subcarrier (chest_first_subcarrier),
    .chest_length           (chest_length),
    .chest_symbol           (chest_symbol),
    .chest_cyclic_shift     (chest_cyclic_shift),
    .chest_n_id             (chest_n_id),
    .subframe_number        (subframe_number),
    .cfar_rank              (cfar_rank),
    .cfar_scale             (cfar_scale),
    .chest_result_valid     (chest_result_valid),
    .chest_result_pass      (chest_result_pass),
    .chest_result_shift     (chest_result_shift),
    .chest_result_energy    (chest_result_energy),
    .mrc_pscch              (mrc_pscch),
    .mrc_symbol             (mrc_symbol),
    .mrc_first_subcarrier   (mrc_first_subcarrier),
    .mrc_length             (mrc_length),
    .mrc_shift              (mrc_shift),
    .mrc_gain_valid         (mrc_gain_valid),
    .mrc_gain_sum           (mrc_gain_sum),
    .idft_length            (idft_length),
    .idft_source            (idft_source),
    .idft_destination       (idft_destination),
    .idft_work_base         (idft_work_base),
    .demap_first_subcarrier (demap_first_subcarrier),
    .demap_length           (demap_length),
    .demap_modulation       (demap_modulation),
    .demap_n_id             (demap_n_id),
    .demap_candidate        (demap_candidate),
    .llr_shift              (llr_shift),
    .symbol0_weight         (symbol0_weight),
    .demap_gain_sum         (demap_gain_sum),
    .viterbi_job            (viterbi_job),
    .viterbi_candidate      (viterbi_candidate),
    .viterbi_column         (viterbi_column),
    .viterbi_first          (viterbi_first),
    .pscch_llr_shift        (pscch_llr_shift),
    .viterbi_result_valid   (viterbi_result_valid),
    .viterbi_result_crc_ok  (viterbi_result_crc_ok),
    .viterbi_result_sci     (viterbi_result_sci),
    .viterbi_result_n_id    (viterbi_result_n_id)
  );

  // CROSSBAR AND BANKS
  slrx_xbar u_xbar (
    .clk          (core_clk),
    .process_clk  (process_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .port_req     (port_req),
    .port_we      (port_we),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .port_gnt     (port_gnt),
    .port_rvalid  (port_rvalid),
    .port_rdata   (port_rdata),
    .unit_pending (xbar_unit_pending)
  );

  // REGISTER FILE
  slrx_regs u_regs (
    .clk                    (cfg_clk),
    .rst_n                  (cfg_rst_sync_n),
    .core_rst_n             (core_rst_sync_n),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .irq                    (cfg_irq),
    .pool_first_prb         (cfg_first_prb),
    .pool_subchannel_size   (cfg_subchannel_size),
    .pool_subchannels       (cfg_subchannels),
    .candidates             (cfg_candidates),
    .cfar_rank              (cfg_cfar_rank),
    .cfar_scale             (cfg_cfar_scale),
    .mrc_shift              (cfg_mrc_shift),
    .pscch_llr_shift        (cfg_pscch_llr_shift),
    .llr_shift              (cfg_llr_shift),
    .symbol0_weight         (cfg_symbol0_weight),
    .subframe_number        (cfg_subframe_number),
    .commit_toggle          (cfg_commit_toggle),
    .commit_done_toggle     (commit_done_toggle),
    .event_toggle           (event_toggle),
    .status_busy            (status_busy),
    .status_subframe_number (status_subframe_number),
    .count_subframes        (count_subframes),
    .count_cfar_passes      (count_cfar_passes),
    .count_sci_ok           (count_sci_ok),
    .count_sci_failed       (count_sci_failed),
    .count_aborts           (count_aborts),
    .count_framing_errors   (count_framing_errors),
    .count_pssch_overlaps   (count_pssch_overlaps)
  );

endmodule
