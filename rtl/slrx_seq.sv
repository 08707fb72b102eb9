// Subframe sequencer: shadow registers, job schedule, unit clock enables, status and counters.
module slrx_seq
  import slrx_pkg::*;
(
  input  logic        clk,
  input  logic        process_clk,        // job side, gated by process_clock_enable
  input  logic        rst_n,

  // REGISTER FILE
  input  logic [6:0]  cfg_first_prb,
  input  logic [5:0]  cfg_subchannel_size,
  input  logic [3:0]  cfg_subchannels,
  input  logic [9:0]  cfg_candidates,
  input  logic [3:0]  cfg_cfar_rank,
  input  logic [7:0]  cfg_cfar_scale,
  input  logic [3:0]  cfg_mrc_shift,
  input  logic [3:0]  cfg_pscch_llr_shift,
  input  logic [3:0]  cfg_llr_shift,
  input  logic [3:0]  cfg_symbol0_weight,
  input  logic [3:0]  cfg_subframe_number,
  input  logic        cfg_commit_toggle,
  output logic        commit_done_toggle,
  output logic [3:0]  event_toggle,       // subframe done, SCI found, abort, framing error
  output logic        status_busy,
  output logic [3:0]  status_subframe_number,
  output logic [15:0] count_subframes,
  output logic [15:0] count_cfar_passes,
  output logic [15:0] count_sci_ok,
  output logic [15:0] count_sci_failed,
  output logic [15:0] count_aborts,
  output logic [15:0] count_framing_errors,
  output logic [15:0] count_pssch_overlaps,

  // INGRESS
  input  logic        subframe_start,
  input  logic        symbol_done,
  input  logic [3:0]  symbol_index,
  input  logic        framing_error,
  input  logic        power_valid,

  // UNIT CONTROL
  output logic        abort,
  output logic        agc_start,
  input  logic        agc_busy,
  output logic        chest_start,
  input  logic        chest_busy,
  output logic        mrc_start,
  input  logic        mrc_busy,
  output logic        idft_start,
  input  logic        idft_busy,
  output logic        demap_start,
  input  logic        demap_busy,
  output logic        viterbi_start,
  input  logic        viterbi_busy,
  output logic        overlap_start,
  input  logic        overlap_busy,

  // CLOCK GATE ENABLES
  output logic        agc_clock_enable,
  output logic        chest_clock_enable,
  output logic        mrc_clock_enable,
  output logic        idft_clock_enable,
  output logic        demap_clock_enable,
  output logic        viterbi_clock_enable,
  output logic        process_clock_enable,
  input  logic        xbar_unit_pending,  // unit-side crossbar access or read in flight

  // CHANNEL ESTIMATION JOB
  output logic [1:0]  chest_job,
  output logic [9:0]  chest_first_subcarrier,
  output logic [9:0]  chest_length,
  output logic [3:0]  chest_symbol,
  output logic [1:0]  chest_cyclic_shift,
  output logic [15:0] chest_n_id,
  output logic [3:0]  subframe_number,
  output logic [3:0]  cfar_rank,
  output logic [7:0]  cfar_scale,
  input  logic        chest_result_valid,
  input  logic        chest_result_pass,
  input  logic [1:0]  chest_result_shift,
  input  logic [31:0] chest_result_energy,

  // COMBINING JOB
  output logic        mrc_pscch,
  output logic [3:0]  mrc_symbol,
  output logic [9:0]  mrc_first_subcarrier,
  output logic [9:0]  mrc_length,
  output logic [3:0]  mrc_shift,
  input  logic        mrc_gain_valid,
  input  logic [31:0] mrc_gain_sum,

  // INVERSE DFT JOB
  output logic [9:0]  idft_length,
  output logic [13:0] idft_source,
  output logic [13:0] idft_destination,
  output logic [10:0] idft_work_base,

  // DEMAPPER JOB
  output logic [9:0]  demap_first_subcarrier,
  output logic [9:0]  demap_length,
  output logic [1:0]  demap_modulation,
  output logic [15:0] demap_n_id,
  output logic [3:0]  demap_candidate,
  output logic [3:0]  llr_shift,
  output logic [3:0]  symbol0_weight,
  output logic [31:0] demap_gain_sum [0:8],

  // SCI DECODER JOB
  output logic [1:0]  viterbi_job,
  output logic [3:0]  viterbi_candidate,
  output logic [3:0]  viterbi_column,
  output logic        viterbi_first,
  output logic [3:0]  pscch_llr_shift,
  input  logic        viterbi_result_valid,
  input  logic        viterbi_result_crc_ok,
  input  logic [31:0] viterbi_result_sci,
  input  logic [15:0] viterbi_result_n_id
);

  // JOB CODES
  localparam logic [1:0] CHEST_PSCCH_TEST = 2'd0;
  localparam logic [1:0] CHEST_PSCCH_EST = 2'd1;
  localparam logic [1:0] CHEST_PSSCH_EST = 2'd2;
  localparam logic [1:0] VITERBI_ACCUMULATE = 2'd0;
  localparam logic [1:0] VITERBI_DECODE = 2'd1;
  localparam logic [13:0] PSCCH_SAMPLES = 14'(PSCCH_SCRATCH_BASE * SAMPLES_PER_WORD);
  localparam logic [10:0] PSCCH_WORK_BASE = 11'(PSCCH_SCRATCH_BASE + 3);

  typedef enum logic [4:0] {
    IDLE,
    WAIT_SYMBOL,
    TEST_NEXT,
    TEST_WAIT,
    EST_NEXT,
    EST_WAIT,
    PSCCH_MRC,
    PSCCH_MRC_WAIT,
    PSCCH_IDFT,
    PSCCH_IDFT_WAIT,
    PSCCH_ACC,
    PSCCH_ACC_WAIT,
    PSCCH_NEXT,
    DECODE_NEXT,
    DECODE_WAIT,
    DECODE_DIVIDE,
    DECODE_STORE,
    ORDER_SCAN,
    ORDER_WAIT,
    ORDER_PICK,
    OVERLAP_SCAN,
    OVERLAP_WAIT,
    OVERLAP_DECIDE,
    OVERLAP_PACKET_WAIT,
    PSSCH_NEXT,
    PSSCH_EST_WAIT,
    PSSCH_STEP,
    PSSCH_STEP_WAIT,
    DEMAP_START,
    DEMAP_WAIT,
    FINISH
  } state_t;

  state_t state;

  // SHADOW REGISTERS
  logic        commit_seen;
  logic        commit_pending;
  logic        framing_flag;
  logic        framing_toggled;
  logic [6:0]  first_prb;
  logic [5:0]  subchannel_size;
  logic [3:0]  subchannels;
  logic [9:0]  candidates;

  // SUBFRAME TRACKING
  logic        in_process;
  logic        any_symbol_done;
  logic [3:0]  last_symbol;
  logic [1:0]  phase;              // 0: after symbol 5, 1: after 8, 2: after 11, 3: after 12
  logic [3:0]  needed_symbol;
  logic        needed_symbol_done;

  // CANDIDATE RESULTS
  logic [9:0]  pass;
  logic [1:0]  best_shift [0:9];
  logic [9:0]  sci_ok;
  logic [15:0] sci_n_id [0:9];
  logic [9:0]  pssch_first_subcarrier [0:9];
  logic [9:0]  pssch_length [0:9];
  logic [1:0]  pssch_modulation [0:9];
  logic [31:0] strength [0:9];     // E(n*) of the cyclic-shift test

  // PSSCH ORDER AND OVERLAP
  logic [9:0]  taken;              // PSSCH processed or left out
  logic [9:0]  processed;
  logic        order_valid;        // scan stage: a candidate still to take
  logic [3:0]  order_index;
  logic [31:0] order_strength;
  logic        found;
  logic [3:0]  chosen;
  logic [31:0] best_strength;
  logic        overlap_valid;      // scan stage: a PSSCH processed before
  logic [9:0]  overlap_first;
  logic [10:0] overlap_end;
  logic [9:0]  chosen_first;
  logic [10:0] chosen_end;
  logic        overlapped;

  // LOOP COUNTERS
  logic [3:0]  candidate;
  logic [1:0]  step;               // estimate or data symbol within a phase
  logic [3:0]  data_index;         // PSSCH data symbol 0..8
  logic        est_second;

  logic        job_done;
  logic        start_pending;
  logic        decode_result;
  logic        test_passed;        // a cyclic-shift test's result, once, with a pass
  logic        decode_passed;      // a decode's result, once, with the SCI passing
  logic        decode_failed;      // a decode's result, once, with the SCI failing
  logic        chest_result_seen;
  logic        viterbi_result_seen;
  logic        job_waiting;
  logic        units_busy;

  // PSSCH ALLOCATION FROM THE SCI
  logic [31:0] decoded_sci;
  logic        decoded_crc_ok;
  logic [3:0]  riv_quotient_q;
  logic [3:0]  riv_remainder_q;
  logic [2:0]  riv_bits;           // width of the frequency field for this pool
  logic [31:0] aligned_sci;        // SCI with the frequency field widened to six bits
  logic [5:0]  riv;
  logic [3:0]  riv_quotient;
  logic [3:0]  riv_remainder;
  logic [3:0]  sci_subchannels;
  logic [8:0]  allocated_prbs;
  logic [5:0]  usable_prbs;
  logic [4:0]  sci_mcs;
  logic [1:0]  sci_modulation;
  logic        sci_mcs_valid;
  logic        allocation_fits;

  // SYMBOL TABLES
  function automatic logic [3:0] dmrs_symbol(input logic [1:0] index);
    case (index)
      2'd0: return 4'd2;
      2'd1: return 4'd5;
      2'd2: return 4'd8;
      default: return 4'd11;
    endcase
  endfunction

  function automatic logic [3:0] data_symbol(input logic [3:0] column);
    case (column)
      4'd0: return 4'd0;
      4'd1: return 4'd1;
      4'd2: return 4'd3;
      4'd3: return 4'd4;
      4'd4: return 4'd6;
      4'd5: return 4'd7;
      4'd6: return 4'd9;
      4'd7: return 4'd10;
      default: return 4'd12;
    endcase
  endfunction

  // Largest PRB count of the form 2^a 3^b 5^c that fits the allocation.
  function automatic logic [5:0] dft_prbs(input logic [8:0] prbs);
    if (prbs >= 9'd48) return 6'd48;
    if (prbs >= 9'd45) return 6'd45;
    if (prbs >= 9'd40) return 6'd40;
    if (prbs >= 9'd36) return 6'd36;
    if (prbs >= 9'd32) return 6'd32;
    if (prbs >= 9'd30) return 6'd30;
    if (prbs >= 9'd27) return 6'd27;
    if (prbs >= 9'd25) return 6'd25;
    if (prbs >= 9'd24) return 6'd24;
    if (prbs >= 9'd20) return 6'd20;
    if (prbs >= 9'd18) return 6'd18;
    if (prbs >= 9'd16) return 6'd16;
    if (prbs >= 9'd15) return 6'd15;
    if (prbs >= 9'd12) return 6'd12;
    if (prbs >= 9'd10) return 6'd10;
    if (prbs >= 9'd9) return 6'd9;
    if (prbs >= 9'd8) return 6'd8;
    if (prbs >= 9'd6) return 6'd6;
    if (prbs >= 9'd5) return 6'd5;
    if (prbs >= 9'd4) return 6'd4;
    if (prbs >= 9'd3) return 6'd3;
    if (prbs >= 9'd2) return 6'd2;
    if (prbs >= 9'd1) return 6'd1;
    return 6'd0;
  endfunction

  function automatic logic [9:0] prb_to_subcarrier(input logic [6:0] prb);
    return 10'(prb * 12);
  endfunction

  assign needed_symbol = (phase == 2'd0) ? 4'd5 : (phase == 2'd1) ? 4'd8 : (phase == 2'd2) ? 4'd11 : 4'd12;
  assign needed_symbol_done = any_symbol_done && (last_symbol >= needed_symbol);

  // RIV over the configured subchannels gives the PSSCH length in subchannels.
  // The frequency field is ceil(log2(N (N + 1) / 2)) bits wide. With fewer
  // subchannels it is narrower and the later fields move up by the difference,
  // so a right shift puts them where a 6-bit field leaves them.
  assign riv_bits = (subchannels >= 4'd8) ? 3'd6 : (subchannels >= 4'd6) ? 3'd5 : (subchannels >= 4'd4) ? 3'd4 : (subchannels == 4'd3) ? 3'd3 : (subchannels == 4'd2) ? 3'd2 : 3'd0;
  assign aligned_sci = decoded_sci >> (3'd6 - riv_bits);
  assign riv = decoded_sci[24:19] >> (3'd6 - riv_bits);
  assign riv_quotient = 4'(riv / subchannels);
  assign riv_remainder = 4'(riv % subchannels);
  assign sci_subchannels = (5'(riv_quotient_q) + 5'(riv_remainder_q) < 5'(subchannels)) ? riv_quotient_q + 4'd1 : subchannels - riv_quotient_q + 4'd1;
  assign allocated_prbs = 9'(sci_subchannels * subchannel_size) - 9'd2;
  assign usable_prbs = dft_prbs(allocated_prbs);
  assign sci_mcs = aligned_sci[14:10];
  assign sci_mcs_valid = sci_mcs <= 5'd28;
  assign sci_modulation = (sci_mcs <= 5'd10) ? 2'd0 : (sci_mcs <= 5'd20) ? 2'd1 : 2'd2;
  assign allocation_fits = (5'(candidate) + 5'(sci_subchannels) <= 5'(subchannels)) && (usable_prbs != 6'd0) && sci_mcs_valid;

  // A failed CRC drops the decoder's busy with its result, and its clock gate
  // then holds result_valid high until the next start. The first cycle of a
  // decode is therefore never taken as a result.
  assign decode_result = state == DECODE_WAIT && viterbi_result_valid && !start_pending;

  // The counters and events take each unit's result as the unit gives it, in
  // any sequencer state, so that a result that comes at the edge of a subframe
  // start is counted like the beat that the decoder still sends with it. A
  // result held by a closed clock gate counts in its first cycle only.
  assign test_passed = chest_result_valid && !chest_result_seen && chest_result_pass;
  assign decode_passed = viterbi_result_valid && !viterbi_result_seen && viterbi_result_crc_ok;
  assign decode_failed = viterbi_result_valid && !viterbi_result_seen && !viterbi_result_crc_ok;

  assign job_done = !start_pending && !chest_busy && !mrc_busy && !idft_busy && !viterbi_busy && !demap_busy
                    && !overlap_busy;

  // CLOCK GATE ENABLES
  assign agc_clock_enable = agc_start | agc_busy | abort | !rst_n;
  assign chest_clock_enable = chest_start | chest_busy | abort | !rst_n;
  assign mrc_clock_enable = mrc_start | mrc_busy | abort | !rst_n;
  assign idft_clock_enable = idft_start | idft_busy | abort | !rst_n;
  assign demap_clock_enable = demap_start | demap_busy | abort | !rst_n;
  assign viterbi_clock_enable = viterbi_start | viterbi_busy | abort | !rst_n;

  // In its two waiting states the job side changes only at a subframe start,
  // when the awaited symbol is done, or with a unit's result (an aborted unit
  // can still raise one). Every term is a register or decoded from registers,
  // so the gate's latch sees it settled a full cycle before the edge.
  assign job_waiting = state == IDLE || (state == WAIT_SYMBOL && !needed_symbol_done);
  assign units_busy = chest_busy | mrc_busy | idft_busy | demap_busy | viterbi_busy | overlap_busy;
  assign process_clock_enable = !job_waiting | subframe_start | units_busy | xbar_unit_pending | !rst_n;

  // A commit seen in the subframe start's own cycle stays pending for the next start.
  assign commit_done_toggle = commit_seen ^ commit_pending;

  assign status_busy = in_process;
  assign status_subframe_number = subframe_number;

  // SHADOWS, SUBFRAME NUMBER, ABORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_prb <= '0;
      subchannel_size <= 6'd5;
      subchannels <= 4'd10;
      candidates <= '0;
      cfar_rank <= 4'd7;
      cfar_scale <= 8'h80;
      mrc_shift <= 4'd13;
      pscch_llr_shift <= 4'd7;
      llr_shift <= 4'd7;
      symbol0_weight <= 4'd8;
      subframe_number <= '0;
      commit_seen <= 1'b0;
      commit_pending <= 1'b0;
      abort <= 1'b0;
    end else begin
      abort <= subframe_start && in_process;
      commit_seen <= cfg_commit_toggle;
      commit_pending <= (commit_pending && !subframe_start) || (cfg_commit_toggle != commit_seen);
      if (subframe_start) begin
        if (commit_pending) begin
          first_prb <= cfg_first_prb;
          subchannel_size <= cfg_subchannel_size;
          subchannels <= cfg_subchannels;
          candidates <= cfg_candidates;
          cfar_rank <= cfg_cfar_rank;
          cfar_scale <= cfg_cfar_scale;
          mrc_shift <= cfg_mrc_shift;
          pscch_llr_shift <= cfg_pscch_llr_shift;
          llr_shift <= cfg_llr_shift;
          symbol0_weight <= cfg_symbol0_weight;
          subframe_number <= cfg_subframe_number;
        end else if (subframe_number == 4'd9) begin
          subframe_number <= '0;
        end else begin
          subframe_number <= subframe_number + 4'd1;
        end
      end
    end
  end

  // SYMBOL-0 GAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agc_start <= 1'b0;
    end else begin
      agc_start <= power_valid && in_process && !subframe_start;
    end
  end

  // SYMBOL PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_symbol_done <= 1'b0;
      last_symbol <= '0;
    end else if (subframe_start) begin
      any_symbol_done <= 1'b0;
      last_symbol <= '0;
    end else if (symbol_done) begin
      any_symbol_done <= 1'b1;
      last_symbol <= symbol_index;
    end
  end

  // SUBFRAME IN PROCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_process <= 1'b0;
    end else if (subframe_start) begin
      in_process <= 1'b1;
    end else if (state == IDLE || state == FINISH) begin
      in_process <= 1'b0;
    end
  end

  // SCHEDULE
  always_ff @(posedge process_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= '0;
      candidate <= '0;
      step <= '0;
      data_index <= '0;
      est_second <= 1'b0;
      start_pending <= 1'b0;
      pass <= '0;
      sci_ok <= '0;
      taken <= '0;
      processed <= '0;
      order_valid <= 1'b0;
      found <= 1'b0;
      overlap_valid <= 1'b0;
      overlapped <= 1'b0;
      chest_start <= 1'b0;
      mrc_start <= 1'b0;
      idft_start <= 1'b0;
      demap_start <= 1'b0;
      viterbi_start <= 1'b0;
      overlap_start <= 1'b0;
      // Job parameters, candidate tables and gain sums are data that is set
      // before it is read, so they have no reset.
    end else begin
      chest_start <= 1'b0;
      mrc_start <= 1'b0;
      idft_start <= 1'b0;
      demap_start <= 1'b0;
      viterbi_start <= 1'b0;
      overlap_start <= 1'b0;
      start_pending <= 1'b0;
      order_valid <= 1'b0;
      overlap_valid <= 1'b0;

      if (mrc_gain_valid && !mrc_pscch) begin
        demap_gain_sum[data_index - 4'd1] <= mrc_gain_sum;
      end

      // Second stage of both scans: the strongest candidate still to take, the
      // lower one among equals, and any overlap with a PSSCH processed before.
      if (order_valid && (!found || order_strength > best_strength)) begin
        found <= 1'b1;
        chosen <= order_index;
        best_strength <= order_strength;
      end
      if (overlap_valid && 11'(overlap_first) < chosen_end && 11'(chosen_first) < overlap_end) begin
        overlapped <= 1'b1;
      end

      if (subframe_start) begin
        state <= WAIT_SYMBOL;
        phase <= '0;
        pass <= '0;
        sci_ok <= '0;
      end else begin
        case (state)
          IDLE: ;

          WAIT_SYMBOL: begin
            if (needed_symbol_done) begin
              candidate <= '0;
              step <= '0;
              if (phase != 2'd0) begin
                state <= EST_NEXT;
              end else if (candidates == '0) begin
                phase <= 2'd3;
                state <= (last_symbol == 4'd12) ? FINISH : WAIT_SYMBOL;
              end else begin
                state <= TEST_NEXT;
              end
            end
          end

          // OS-CFAR test of every enabled candidate
          TEST_NEXT: begin
            if (candidate == 4'd10) begin
              candidate <= '0;
              state <= EST_NEXT;
            end else if (candidates[candidate]) begin
              chest_job <= CHEST_PSCCH_TEST;
              chest_first_subcarrier <= prb_to_subcarrier(7'(first_prb + candidate * subchannel_size));
              chest_length <= 10'd24;
              chest_start <= 1'b1;
              start_pending <= 1'b1;
              state <= TEST_WAIT;
            end else begin
              candidate <= candidate + 4'd1;
            end
          end

          TEST_WAIT: begin
            if (chest_result_valid) begin
              pass[candidate] <= chest_result_pass;
              best_shift[candidate] <= chest_result_shift;
              strength[candidate] <= chest_result_energy;
            end
            if (job_done) begin
              candidate <= candidate + 4'd1;
              state <= TEST_NEXT;
            end
          end

          // Estimates of the DMRS symbols that have arrived, passing candidates only
          EST_NEXT: begin
            if (candidate == 4'd10) begin
              candidate <= '0;
              step <= '0;
              est_second <= 1'b0;
              state <= (phase == 2'd3) ? PSCCH_MRC : PSCCH_NEXT;
            end else if (pass[candidate] && phase != 2'd3) begin
              chest_job <= CHEST_PSCCH_EST;
              chest_first_subcarrier <= prb_to_subcarrier(7'(first_prb + candidate * subchannel_size));
              chest_length <= 10'd24;
              chest_symbol <= (phase == 2'd0 && !est_second) ? 4'd2 : dmrs_symbol(2'(phase + 2'd1));
              chest_cyclic_shift <= best_shift[candidate];
              chest_start <= 1'b1;
              start_pending <= 1'b1;
              state <= EST_WAIT;
            end else begin
              candidate <= candidate + 4'd1;
            end
          end

          EST_WAIT: begin
            if (job_done) begin
              if (phase == 2'd0 && !est_second) begin
                est_second <= 1'b1;
              end else begin
                est_second <= 1'b0;
                candidate <= candidate + 4'd1;
              end
              state <= EST_NEXT;
            end
          end

          // PSCCH symbols of this phase: combining, 24-point IDFT, LLRs into the sums
          PSCCH_NEXT: begin
            state <= PSCCH_MRC;
          end

          PSCCH_MRC: begin
            if (candidate == 4'd10) begin
              candidate <= '0;
              if (phase == 2'd3) begin
                state <= DECODE_NEXT;
              end else begin
                phase <= phase + 2'd1;
                state <= WAIT_SYMBOL;
              end
            end else if (!pass[candidate]) begin
              candidate <= candidate + 4'd1;
            end else begin
              mrc_pscch <= 1'b1;
              mrc_symbol <= data_symbol(viterbi_column_of(phase, step));
              mrc_first_subcarrier <= prb_to_subcarrier(7'(first_prb + candidate * subchannel_size));
              mrc_length <= 10'd24;
              mrc_start <= 1'b1;
              start_pending <= 1'b1;
              state <= PSCCH_MRC_WAIT;
            end
          end

          PSCCH_MRC_WAIT: begin
            if (job_done) begin
              state <= PSCCH_IDFT;
            end
          end

          PSCCH_IDFT: begin
            idft_length <= 10'd24;
            idft_source <= PSCCH_SAMPLES;
            idft_destination <= PSCCH_SAMPLES;
            idft_work_base <= PSCCH_WORK_BASE;
            idft_start <= 1'b1;
            start_pending <= 1'b1;
            state <= PSCCH_IDFT_WAIT;
          end

          PSCCH_IDFT_WAIT: begin
            if (job_done) begin
              state <= PSCCH_ACC;
            end
          end

          PSCCH_ACC: begin
            viterbi_job <= VITERBI_ACCUMULATE;
            viterbi_candidate <= candidate;
            viterbi_column <= viterbi_column_of(phase, step);
            viterbi_first <= (phase == 2'd0) && (step == 2'd0);
            viterbi_start <= 1'b1;
            start_pending <= 1'b1;
            state <= PSCCH_ACC_WAIT;
          end

          PSCCH_ACC_WAIT: begin
            if (job_done) begin
              if (step == last_step(phase)) begin
                step <= '0;
                candidate <= candidate + 4'd1;
              end else begin
                step <= step + 2'd1;
              end
              state <= PSCCH_MRC;
            end
          end

          // SCI decodes of every candidate that passed CFAR. Only the end of this
          // loop leads on to the PSSCHs, so every decode has finished and its
          // result is held in the candidate tables before the first PSSCH job
          // writes the working plane over the PSCCH sums.
          DECODE_NEXT: begin
            if (candidate == 4'd10) begin
              candidate <= '0;
              taken <= '0;
              processed <= '0;
              found <= 1'b0;
              state <= ORDER_SCAN;
            end else if (pass[candidate]) begin
              viterbi_job <= VITERBI_DECODE;
              viterbi_candidate <= candidate;
              viterbi_start <= 1'b1;
              start_pending <= 1'b1;
              state <= DECODE_WAIT;
            end else begin
              candidate <= candidate + 4'd1;
            end
          end

          DECODE_WAIT: begin
            if (decode_result) begin
              decoded_sci <= viterbi_result_sci;
              decoded_crc_ok <= viterbi_result_crc_ok;
              sci_n_id[candidate] <= viterbi_result_n_id;
            end
            if (job_done) begin
              state <= DECODE_DIVIDE;
            end
          end

          DECODE_DIVIDE: begin
            riv_quotient_q <= riv_quotient;
            riv_remainder_q <= riv_remainder;
            state <= DECODE_STORE;
          end

          DECODE_STORE: begin
            sci_ok[candidate] <= decoded_crc_ok && allocation_fits;
            pssch_first_subcarrier[candidate] <= prb_to_subcarrier(7'(first_prb + candidate * subchannel_size + 7'd2));
            pssch_length[candidate] <= 10'(usable_prbs * 12);
            pssch_modulation[candidate] <= sci_modulation;
            candidate <= candidate + 4'd1;
            state <= DECODE_NEXT;
          end

          // Next PSSCH: the strongest SCI that passed and is not yet taken
          ORDER_SCAN: begin
            order_valid <= sci_ok[candidate] && !taken[candidate];
            order_index <= candidate;
            order_strength <= strength[candidate];
            if (candidate == 4'd9) begin
              state <= ORDER_WAIT;
            end else begin
              candidate <= candidate + 4'd1;
            end
          end

          ORDER_WAIT: begin
            state <= ORDER_PICK;
          end

          ORDER_PICK: begin
            if (!found) begin
              state <= FINISH;
            end else begin
              candidate <= '0;
              overlapped <= 1'b0;
              chosen_first <= pssch_first_subcarrier[chosen];
              chosen_end <= 11'(pssch_first_subcarrier[chosen]) + 11'(pssch_length[chosen]);
              state <= OVERLAP_SCAN;
            end
          end

          // Its subcarriers against those of every PSSCH processed before
          OVERLAP_SCAN: begin
            overlap_valid <= processed[candidate];
            overlap_first <= pssch_first_subcarrier[candidate];
            overlap_end <= 11'(pssch_first_subcarrier[candidate]) + 11'(pssch_length[candidate]);
            if (candidate == 4'd9) begin
              state <= OVERLAP_WAIT;
            end else begin
              candidate <= candidate + 4'd1;
            end
          end

          OVERLAP_WAIT: begin
            state <= OVERLAP_DECIDE;
          end

          // A PSSCH on overwritten samples would give wrong LLRs, so an
          // overlapping one gets the one-beat overlap packet instead.
          OVERLAP_DECIDE: begin
            candidate <= chosen;
            for (int c = 0; c < 10; c++) begin
              if (chosen == 4'(c)) begin
                taken[c] <= 1'b1;
                processed[c] <= !overlapped;
              end
            end
            if (overlapped) begin
              demap_candidate <= chosen;
              demap_modulation <= pssch_modulation[chosen];
              overlap_start <= 1'b1;
              start_pending <= 1'b1;
              state <= OVERLAP_PACKET_WAIT;
            end else begin
              state <= PSSCH_NEXT;
            end
          end

          OVERLAP_PACKET_WAIT: begin
            if (job_done) begin
              candidate <= '0;
              found <= 1'b0;
              state <= ORDER_SCAN;
            end
          end

          // PSSCH: estimates, combining beside the IDFT, LLR stream
          PSSCH_NEXT: begin
            chest_job <= CHEST_PSSCH_EST;
            chest_first_subcarrier <= pssch_first_subcarrier[candidate];
            chest_length <= pssch_length[candidate];
            chest_n_id <= sci_n_id[candidate];
            chest_start <= 1'b1;
            start_pending <= 1'b1;
            data_index <= '0;
            state <= PSSCH_EST_WAIT;
          end

          PSSCH_EST_WAIT: begin
            if (job_done) begin
              state <= PSSCH_STEP;
            end
          end

          // Step i combines data symbol i and transforms data symbol i - 1.
          PSSCH_STEP: begin
            if (data_index <= 4'd8) begin
              mrc_pscch <= 1'b0;
              mrc_symbol <= data_symbol(data_index);
              mrc_first_subcarrier <= pssch_first_subcarrier[candidate];
              mrc_length <= pssch_length[candidate];
              mrc_start <= 1'b1;
            end
            if (data_index != 4'd0) begin
              idft_length <= pssch_length[candidate];
              idft_source <= symbol_sample(data_symbol(data_index - 4'd1), pssch_first_subcarrier[candidate]);
              idft_destination <= symbol_sample(data_symbol(data_index - 4'd1), pssch_first_subcarrier[candidate]);
              idft_work_base <= 11'(WP_BASE);
              idft_start <= 1'b1;
            end
            data_index <= data_index + 4'd1;
            start_pending <= 1'b1;
            state <= PSSCH_STEP_WAIT;
          end

          PSSCH_STEP_WAIT: begin
            if (job_done) begin
              state <= (data_index == 4'd10) ? DEMAP_START : PSSCH_STEP;
            end
          end

          DEMAP_START: begin
            demap_first_subcarrier <= pssch_first_subcarrier[candidate];
            demap_length <= pssch_length[candidate];
            demap_modulation <= pssch_modulation[candidate];
            demap_n_id <= sci_n_id[candidate];
            demap_candidate <= candidate;
            demap_start <= 1'b1;
            start_pending <= 1'b1;
            state <= DEMAP_WAIT;
          end

          DEMAP_WAIT: begin
            if (job_done) begin
              candidate <= '0;
              found <= 1'b0;
              state <= ORDER_SCAN;
            end
          end

          FINISH: begin
            state <= IDLE;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // PSCCH COLUMNS BY PHASE
  function automatic logic [1:0] last_step(input logic [1:0] phase_index);
    return (phase_index == 2'd0) ? 2'd3 : (phase_index == 2'd3) ? 2'd0 : 2'd1;
  endfunction

  function automatic logic [3:0] viterbi_column_of(input logic [1:0] phase_index, input logic [1:0] step_index);
    case (phase_index)
      2'd0: return 4'(step_index);
      2'd1: return 4'd4 + 4'(step_index);
      2'd2: return 4'd6 + 4'(step_index);
      default: return 4'd8;
    endcase
  endfunction

  function automatic logic [13:0] symbol_sample(input logic [3:0] symbol, input logic [9:0] subcarrier);
    return 14'(data_word(symbol, 1'b0, 7'd0) * SAMPLES_PER_WORD + subcarrier);
  endfunction

  // EVENTS AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_toggle <= '0;
      framing_flag <= 1'b0;
      framing_toggled <= 1'b0;
      chest_result_seen <= 1'b0;
      viterbi_result_seen <= 1'b0;
      count_subframes <= '0;
      count_cfar_passes <= '0;
      count_sci_ok <= '0;
      count_sci_failed <= '0;
      count_aborts <= '0;
      count_framing_errors <= '0;
      count_pssch_overlaps <= '0;
    end else begin
      chest_result_seen <= chest_result_valid;
      viterbi_result_seen <= viterbi_result_valid;
      if (state == FINISH) begin
        event_toggle[0] <= !event_toggle[0];
      end
      if (decode_passed) begin
        event_toggle[1] <= !event_toggle[1];
      end
      if (subframe_start && in_process) begin
        event_toggle[2] <= !event_toggle[2];
      end
      framing_toggled <= 1'b0;
      framing_flag <= framing_flag || framing_error;
      if ((framing_flag || framing_error) && !framing_toggled) begin
        event_toggle[3] <= !event_toggle[3];
        framing_toggled <= 1'b1;
        framing_flag <= 1'b0;
      end
      if (subframe_start && count_subframes != 16'hFFFF) begin
        count_subframes <= count_subframes + 16'd1;
      end
      if (test_passed && count_cfar_passes != 16'hFFFF) begin
        count_cfar_passes <= count_cfar_passes + 16'd1;
      end
      if (decode_passed && count_sci_ok != 16'hFFFF) begin
        count_sci_ok <= count_sci_ok + 16'd1;
      end
      if (decode_failed && count_sci_failed != 16'hFFFF) begin
        count_sci_failed <= count_sci_failed + 16'd1;
      end
      if (subframe_start && in_process && count_aborts != 16'hFFFF) begin
        count_aborts <= count_aborts + 16'd1;
      end
      if (framing_error && count_framing_errors != 16'hFFFF) begin
        count_framing_errors <= count_framing_errors + 16'd1;
      end
      if (state == OVERLAP_DECIDE && overlapped && count_pssch_overlaps != 16'hFFFF) begin
        count_pssch_overlaps <= count_pssch_overlaps + 16'd1;
      end
    end
  end

endmodule
