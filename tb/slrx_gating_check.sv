module slrx_gating_check
  import slrx_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_sync_n,
  input logic [6:0]   cfg_first_prb,
  input logic [5:0]   cfg_subchannel_size,
  input logic [3:0]   cfg_subchannels,
  input logic [9:0]   cfg_candidates,
  input logic [3:0]   cfg_cfar_rank,
  input logic [7:0]   cfg_cfar_scale,
  input logic [3:0]   cfg_mrc_shift,
  input logic [3:0]   cfg_pscch_llr_shift,
  input logic [3:0]   cfg_llr_shift,
  input logic [3:0]   cfg_symbol0_weight,
  input logic [3:0]   cfg_subframe_number,
  input logic         cfg_commit_toggle,
  input logic         commit_done_toggle,
  input logic [3:0]   event_toggle,
  input logic         status_busy,
  input logic [3:0]   status_subframe_number,
  input logic [15:0]  count_subframes,
  input logic [15:0]  count_cfar_passes,
  input logic [15:0]  count_sci_ok,
  input logic [15:0]  count_sci_failed,
  input logic [15:0]  count_aborts,
  input logic [15:0]  count_framing_errors,
  input logic [15:0]  count_pssch_overlaps,
  input logic         subframe_start,
  input logic         symbol_done,
  input logic [3:0]   symbol_index,
  input logic         framing_error,
  input logic         power_valid,
  input logic         abort,
  input logic         agc_start,
  input logic         agc_busy,
  input logic         chest_start,
  input logic         chest_busy,
  input logic         mrc_start,
  input logic         mrc_busy,
  input logic         idft_start,
  input logic         idft_busy,
  input logic         demap_start,
  input logic         demap_busy,
  input logic         viterbi_start,
  input logic         viterbi_busy,
  input logic         overlap_start,
  input logic         overlap_busy,
  input logic         agc_clock_enable,
  input logic         chest_clock_enable,
  input logic         mrc_clock_enable,
  input logic         idft_clock_enable,
  input logic         demap_clock_enable,
  input logic         viterbi_clock_enable,
  input logic         process_clock_enable,
  input logic         process_clk,
  input logic         xbar_unit_pending,
  input logic         fft_tvalid,
  input logic         fft_tready,
  input logic         fft_tlast,
  input logic         fft_tuser,
  input logic [1:0]   chest_job,
  input logic [9:0]   chest_first_subcarrier,
  input logic [9:0]   chest_length,
  input logic [3:0]   chest_symbol,
  input logic [1:0]   chest_cyclic_shift,
  input logic [15:0]  chest_n_id,
  input logic [3:0]   subframe_number,
  input logic [3:0]   cfar_rank,
  input logic [7:0]   cfar_scale,
  input logic         chest_result_valid,
  input logic         chest_result_pass,
  input logic [1:0]   chest_result_shift,
  input logic [31:0]  chest_result_energy,
  input logic         mrc_pscch,
  input logic [3:0]   mrc_symbol,
  input logic [9:0]   mrc_first_subcarrier,
  input logic [9:0]   mrc_length,
  input logic [3:0]   mrc_shift,
  input logic         mrc_gain_valid,
  input logic [31:0]  mrc_gain_sum,
  input logic [9:0]   idft_length,
  input logic [13:0]  idft_source,
  input logic [13:0]  idft_destination,
  input logic [10:0]  idft_work_base,
  input logic [9:0]   demap_first_subcarrier,
  input logic [9:0]   demap_length,
  input logic [1:0]   demap_modulation,
  input logic [15:0]  demap_n_id,
  input logic [3:0]   demap_candidate,
  input logic [3:0]   llr_shift,
  input logic [3:0]   symbol0_weight,
  input logic [31:0]  demap_gain_sum [0:8],
  input logic [1:0]   viterbi_job,
  input logic [3:0]   viterbi_candidate,
  input logic [3:0]   viterbi_column,
  input logic         viterbi_first,
  input logic [3:0]   pscch_llr_shift,
  input logic         viterbi_result_valid,
  input logic         viterbi_result_crc_ok,
  input logic [31:0]  viterbi_result_sci,
  input logic [15:0]  viterbi_result_n_id,
  input logic [4:0]   sequencer_state,
  input logic [NUM_PORTS-1:0] port_gnt,
  input logic [NUM_PORTS-1:0] port_rvalid,
  input logic [NUM_PORTS-1:0] xbar_return_hit,
  input logic [NUM_PORTS-1:0] xbar_win [NUM_BANKS],
  input logic [NUM_PORTS-1:1] xbar_unit_select [NUM_BANKS],
  input logic [NUM_PORTS-1:1] xbar_read_select [XBAR_READ_LATENCY-1][NUM_BANKS]
);

  int errors = 0;
  bit judged = 1'b0;           // both sequencers have taken a reset

  function automatic void report(input string message);
    errors++;
    if (errors <= 8) begin
      $display("ERROR %0t: clock gating: %s", $realtime, message);
    end
  endfunction

  // UNGATED SEQUENCER
  // A second sequencer sees the same inputs with both of its clocks free
  // running. Wherever the processing gate held back an edge that the job side
  // needed, its outputs part from those of the design.
  logic         ungated_commit_done_toggle;
  logic [3:0]   ungated_event_toggle;
  logic         ungated_status_busy;
  logic [3:0]   ungated_status_subframe_number;
  logic [15:0]  ungated_count_subframes;
  logic [15:0]  ungated_count_cfar_passes;
  logic [15:0]  ungated_count_sci_ok;
  logic [15:0]  ungated_count_sci_failed;
  logic [15:0]  ungated_count_aborts;
  logic [15:0]  ungated_count_framing_errors;
  logic [15:0]  ungated_count_pssch_overlaps;
  logic         ungated_abort;
  logic         ungated_agc_start;
  logic         ungated_chest_start;
  logic         ungated_mrc_start;
  logic         ungated_idft_start;
  logic         ungated_demap_start;
  logic         ungated_viterbi_start;
  logic         ungated_overlap_start;
  logic         ungated_agc_clock_enable;
  logic         ungated_chest_clock_enable;
  logic         ungated_mrc_clock_enable;
  logic         ungated_idft_clock_enable;
  logic         ungated_demap_clock_enable;
  logic         ungated_viterbi_clock_enable;
  logic         ungated_process_clock_enable;
  logic [1:0]   ungated_chest_job;
  logic [9:0]   ungated_chest_first_subcarrier;
  logic [9:0]   ungated_chest_length;
  logic [3:0]   ungated_chest_symbol;
  logic [1:0]   ungated_chest_cyclic_shift;
  logic [15:0]  ungated_chest_n_id;
  logic [3:0]   ungated_subframe_number;
  logic [3:0]   ungated_cfar_rank;
  logic [7:0]   ungated_cfar_scale;
  logic         ungated_mrc_pscch;
  logic [3:0]   ungated_mrc_symbol;
  logic [9:0]   ungated_mrc_first_subcarrier;
  logic [9:0]   ungated_mrc_length;
  logic [3:0]   ungated_mrc_shift;
  logic [9:0]   ungated_idft_length;
  logic [13:0]  ungated_idft_source;
  logic [13:0]  ungated_idft_destination;
  logic [10:0]  ungated_idft_work_base;
  logic [9:0]   ungated_demap_first_subcarrier;
  logic [9:0]   ungated_demap_length;
  logic [1:0]   ungated_demap_modulation;
  logic [15:0]  ungated_demap_n_id;
  logic [3:0]   ungated_demap_candidate;
  logic [3:0]   ungated_llr_shift;
  logic [3:0]   ungated_symbol0_weight;
  logic [31:0]  ungated_demap_gain_sum [0:8];
  logic [1:0]   ungated_viterbi_job;
  logic [3:0]   ungated_viterbi_candidate;
  logic [3:0]   ungated_viterbi_column;
  logic         ungated_viterbi_first;
  logic [3:0]   ungated_pscch_llr_shift;

  slrx_seq u_ungated (
    .clk                    (core_clk),
    .process_clk            (core_clk),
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
    .commit_done_toggle     (ungated_commit_done_toggle),
    .event_toggle           (ungated_event_toggle),
    .status_busy            (ungated_status_busy),
    .status_subframe_number (ungated_status_subframe_number),
    .count_subframes        (ungated_count_subframes),
    .count_cfar_passes      (ungated_count_cfar_passes),
    .count_sci_ok           (ungated_count_sci_ok),
    .count_sci_failed       (ungated_count_sci_failed),
    .count_aborts           (ungated_count_aborts),
    .count_framing_errors   (ungated_count_framing_errors),
    .count_pssch_overlaps   (ungated_count_pssch_overlaps),
    .subframe_start         (subframe_start),
    .symbol_done            (symbol_done),
    .symbol_index           (symbol_index),
    .framing_error          (framing_error),
    .power_valid            (power_valid),
    .abort                  (ungated_abort),
    .agc_start              (ungated_agc_start),
    .agc_busy               (agc_busy),
    .chest_start            (ungated_chest_start),
    .chest_busy             (chest_busy),
    .mrc_start              (ungated_mrc_start),
    .mrc_busy               (mrc_busy),
    .idft_start             (ungated_idft_start),
    .idft_busy              (idft_busy),
    .demap_start            (ungated_demap_start),
    .demap_busy             (demap_busy),
    .viterbi_start          (ungated_viterbi_start),
    .viterbi_busy           (viterbi_busy),
    .overlap_start          (ungated_overlap_start),
    .overlap_busy           (overlap_busy),
    .agc_clock_enable       (ungated_agc_clock_enable),
    .chest_clock_enable     (ungated_chest_clock_enable),
    .mrc_clock_enable       (ungated_mrc_clock_enable),
    .idft_clock_enable      (ungated_idft_clock_enable),
    .demap_clock_enable     (ungated_demap_clock_enable),
    .viterbi_clock_enable   (ungated_viterbi_clock_enable),
    .process_clock_enable   (ungated_process_clock_enable),
    .xbar_unit_pending      (xbar_unit_pending),
    .chest_job              (ungated_chest_job),
    .chest_first_subcarrier (ungated_chest_first_subcarrier),
    .chest_length           (ungated_chest_length),
    .chest_symbol           (ungated_chest_symbol),
    .chest_cyclic_shift     (ungated_chest_cyclic_shift),
    .chest_n_id             (ungated_chest_n_id),
    .subframe_number        (ungated_subframe_number),
    .cfar_rank              (ungated_cfar_rank),
    .cfar_scale             (ungated_cfar_scale),
    .chest_result_valid     (chest_result_valid),
    .chest_result_pass      (chest_result_pass),
    .chest_result_shift     (chest_result_shift),
    .chest_result_energy    (chest_result_energy),
    .mrc_pscch              (ungated_mrc_pscch),
    .mrc_symbol             (ungated_mrc_symbol),
    .mrc_first_subcarrier   (ungated_mrc_first_subcarrier),
    .mrc_length             (ungated_mrc_length),
    .mrc_shift              (ungated_mrc_shift),
    .mrc_gain_valid         (mrc_gain_valid),
    .mrc_gain_sum           (mrc_gain_sum),
    .idft_length            (ungated_idft_length),
    .idft_source            (ungated_idft_source),
    .idft_destination       (ungated_idft_destination),
    .idft_work_base         (ungated_idft_work_base),
    .demap_first_subcarrier (ungated_demap_first_subcarrier),
    .demap_length           (ungated_demap_length),
    .demap_modulation       (ungated_demap_modulation),
    .demap_n_id             (ungated_demap_n_id),
    .demap_candidate        (ungated_demap_candidate),
    .llr_shift              (ungated_llr_shift),
    .symbol0_weight         (ungated_symbol0_weight),
    .demap_gain_sum         (ungated_demap_gain_sum),
    .viterbi_job            (ungated_viterbi_job),
    .viterbi_candidate      (ungated_viterbi_candidate),
    .viterbi_column         (ungated_viterbi_column),
    .viterbi_first          (ungated_viterbi_first),
    .pscch_llr_shift        (ungated_pscch_llr_shift),
    .viterbi_result_valid   (viterbi_result_valid),
    .viterbi_result_crc_ok  (viterbi_result_crc_ok),
    .viterbi_result_sci     (viterbi_result_sci),
    .viterbi_result_n_id    (viterbi_result_n_id)
  );

  // SEQUENCER OUTPUTS
  // Outputs and job parameters are compared in every cycle, so a result
  // that only the ungated copy took shows even when a later job writes over
  // it. The gain sums are such a case: the combining can return one in the
  // cycle of an abort. Job parameters have no reset, so both copies hold the
  // same unknown value until their first job.
  always @(posedge core_clk) begin
    if (judged) begin
      if (sequencer_state !== u_ungated.state) begin
        report($sformatf("sequencer state %0d, ungated %0d", sequencer_state, u_ungated.state));
      end
      if ({abort, agc_start, chest_start, mrc_start, idft_start, demap_start, viterbi_start, overlap_start}
          !== {ungated_abort, ungated_agc_start, ungated_chest_start, ungated_mrc_start, ungated_idft_start,
               ungated_demap_start, ungated_viterbi_start, ungated_overlap_start}) begin
        report("abort or start pulses differ from the ungated sequencer");
      end
      if ({agc_clock_enable, chest_clock_enable, mrc_clock_enable, idft_clock_enable, demap_clock_enable,
           viterbi_clock_enable, process_clock_enable}
          !== {ungated_agc_clock_enable, ungated_chest_clock_enable, ungated_mrc_clock_enable,
               ungated_idft_clock_enable, ungated_demap_clock_enable, ungated_viterbi_clock_enable,
               ungated_process_clock_enable}) begin
        report("clock enables differ from the ungated sequencer");
      end
      if ({commit_done_toggle, event_toggle, status_busy, status_subframe_number, count_subframes,
           count_cfar_passes, count_sci_ok, count_sci_failed, count_aborts, count_framing_errors,
           count_pssch_overlaps}
          !== {ungated_commit_done_toggle, ungated_event_toggle, ungated_status_busy,
               ungated_status_subframe_number, ungated_count_subframes, ungated_count_cfar_passes,
               ungated_count_sci_ok, ungated_count_sci_failed, ungated_count_aborts,
               ungated_count_framing_errors, ungated_count_pssch_overlaps}) begin
        report("status, events or counters differ from the ungated sequencer");
      end
      if ({subframe_number, cfar_rank, cfar_scale, mrc_shift, llr_shift, symbol0_weight, pscch_llr_shift}
          !== {ungated_subframe_number, ungated_cfar_rank, ungated_cfar_scale, ungated_mrc_shift,
               ungated_llr_shift, ungated_symbol0_weight, ungated_pscch_llr_shift}) begin
        report("shadow registers differ from the ungated sequencer");
      end

      if ({chest_job, chest_first_subcarrier, chest_length, chest_symbol, chest_cyclic_shift, chest_n_id}
          !== {ungated_chest_job, ungated_chest_first_subcarrier, ungated_chest_length, ungated_chest_symbol,
               ungated_chest_cyclic_shift, ungated_chest_n_id}) begin
        report("channel estimation job differs from the ungated sequencer");
      end
      if ({mrc_pscch, mrc_symbol, mrc_first_subcarrier, mrc_length}
          !== {ungated_mrc_pscch, ungated_mrc_symbol, ungated_mrc_first_subcarrier, ungated_mrc_length}) begin
        report("combining job differs from the ungated sequencer");
      end
      if ({idft_length, idft_source, idft_destination, idft_work_base}
          !== {ungated_idft_length, ungated_idft_source, ungated_idft_destination, ungated_idft_work_base}) begin
        report("inverse DFT job differs from the ungated sequencer");
      end
      if ({demap_first_subcarrier, demap_length, demap_modulation, demap_n_id, demap_candidate}
          !== {ungated_demap_first_subcarrier, ungated_demap_length, ungated_demap_modulation,
               ungated_demap_n_id, ungated_demap_candidate}) begin
        report("demapper job or overlap packet differs from the ungated sequencer");
      end
      for (int i = 0; i < 9; i++) begin
        if (demap_gain_sum[i] !== ungated_demap_gain_sum[i]) begin
          report($sformatf("demapper gain sum %0d differs from the ungated sequencer", i));
        end
      end
      if ({viterbi_job, viterbi_candidate, viterbi_column, viterbi_first}
          !== {ungated_viterbi_job, ungated_viterbi_candidate, ungated_viterbi_column, ungated_viterbi_first}) begin
        report("SCI decoder job differs from the ungated sequencer");
      end
    end
    if (core_rst_sync_n === 1'b0) begin
      judged = 1'b1;
    end
  end

  // CROSSBAR UNIT SIDE
  // With the gate closed at an edge, every unit-side register must already
  // hold the value that the edge would load. Each condition is the register's
  // own next-state rule, written apart from the enable.
  always @(posedge core_clk) begin
    if (judged && core_rst_sync_n === 1'b1 && process_clock_enable === 1'b0) begin
      if (port_gnt[NUM_PORTS-1:1] !== '0) begin
        report($sformatf("unit-side grant %b with the processing clock stopped", port_gnt[NUM_PORTS-1:1]));
      end
      if (xbar_return_hit[NUM_PORTS-1:1] !== '0 || port_rvalid[NUM_PORTS-1:1] !== '0) begin
        report("returning read or read valid with the processing clock stopped");
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (xbar_win[b][NUM_PORTS-1:1] !== xbar_unit_select[b]) begin
          report($sformatf("bank %0d unit write select would change with the processing clock stopped", b));
        end
        for (int s = 1; s < XBAR_READ_LATENCY - 1; s++) begin
          if (xbar_read_select[s-1][b] !== xbar_read_select[s][b]) begin
            report($sformatf("bank %0d read select %0d would change with the processing clock stopped", b, s));
          end
        end
      end
    end
  end

  // ABORTS THAT THE LATER ENABLE TERMS COVER
  // Counted for the runs aimed at them: an abort in the cycle that the
  // combining returns its gain sum with no unit-side access in flight, and
  // an abort after which accesses still travel once every unit is idle.
  int result_cuts = 0;
  int travelling_cuts = 0;
  int since_abort = -1;
  logic units_busy;

  assign units_busy = chest_busy | mrc_busy | idft_busy | demap_busy | viterbi_busy | overlap_busy;

  always @(posedge core_clk) begin
    if (judged && core_rst_sync_n === 1'b1) begin
      if (abort === 1'b1 && mrc_gain_valid === 1'b1 && mrc_pscch === 1'b0 && xbar_unit_pending === 1'b0) begin
        result_cuts++;
      end
      if (abort === 1'b1) begin
        since_abort = 0;
      end else if (since_abort >= 0 && since_abort < XBAR_READ_LATENCY + 2) begin
        since_abort++;
        if (units_busy === 1'b0 && xbar_unit_pending === 1'b1) begin
          travelling_cuts++;
          since_abort = -1;
        end
      end else begin
        since_abort = -1;
      end
    end
  end

  // IDLE WINDOW OF THE WORKLOAD
  // From the first beat of symbol 2 to the first beat of symbol 12 of the
  // workload's first subframe, which enables no candidate, the job side only
  // wakes for the symbols that it awaits. The real RTL gives one processing
  // clock edge there, when symbol 5 is done and the job side, with no
  // candidate to test, turns to wait for symbol 12. The limit leaves three
  // edges of margin. A processing clock that never stops gives 12,000.
  localparam int IDLE_WINDOW_LIMIT = 4;

  bit idle_window_judged = 1'b0;
  bit idle_window_open = 1'b0;
  bit idle_window_closed = 1'b0;
  bit first_beat = 1'b1;
  int subframe_index = -1;
  int symbol_index_seen = 0;
  int idle_window_edges = 0;

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    idle_window_judged = test == "workload";
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n === 1'b1 && fft_tvalid === 1'b1 && fft_tready === 1'b1) begin
      if (fft_tuser === 1'b1) begin
        subframe_index++;
        symbol_index_seen = 0;
      end else if (first_beat) begin
        symbol_index_seen++;
      end
      if (subframe_index == 0 && first_beat && symbol_index_seen == 2) begin
        idle_window_open = 1'b1;
      end
      if (subframe_index == 0 && first_beat && symbol_index_seen == 12 && idle_window_open) begin
        idle_window_open = 1'b0;
        idle_window_closed = 1'b1;
      end
      first_beat = fft_tlast === 1'b1;
    end
  end

  always @(posedge process_clk) begin
    if (idle_window_open) begin
      idle_window_edges++;
    end
  end

  final begin
    $display("gating check: %0d aborts with a gain sum and no access in flight, %0d with accesses still travelling",
             result_cuts, travelling_cuts);
    if (idle_window_judged) begin
      $display("gating check: %0d processing clock edges in the idle window, at most %0d",
               idle_window_edges, IDLE_WINDOW_LIMIT);
    end
    if (!judged) begin
      $display("GATING CHECK FAIL: no core reset was seen");
    end else if (idle_window_judged && !idle_window_closed) begin
      $display("GATING CHECK FAIL: the idle window was not seen");
    end else if (idle_window_judged && idle_window_edges > IDLE_WINDOW_LIMIT) begin
      $display("GATING CHECK FAIL: %0d processing clock edges in the idle window", idle_window_edges);
    end else if (errors != 0) begin
      $display("GATING CHECK FAIL: %0d errors", errors);
    end else begin
      $display("GATING CHECK PASS");
    end
  end

endmodule
