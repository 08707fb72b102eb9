// SCI decoder: PSCCH rate-recovery sums, tail-biting Viterbi decoder, CRC-16 and SCI stream.
module slrx_viterbi
  import slrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              abort,
  input  logic              start,
  output logic              busy,

  // JOB
  input  logic [1:0]        job,
  input  logic [3:0]        candidate,
  input  logic [3:0]        column,
  input  logic              first,
  input  logic [3:0]        pscch_llr_shift,

  // RESULT
  output logic              result_valid,
  output logic              result_crc_ok,
  output logic [31:0]       result_sci,
  output logic [15:0]       result_n_id,

  // SCI STREAM
  output logic [63:0]       m_axis_tdata,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic              m_axis_tlast,

  // CROSSBAR PORT
  output logic              mem_req,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [WORD_W-1:0] mem_wdata,
  input  logic              mem_gnt,
  input  logic              mem_rvalid,
  input  logic [WORD_W-1:0] mem_rdata
);

  localparam logic [1:0] JOB_ACCUMULATE = 2'd0;
  localparam logic [1:0] JOB_DECODE = 2'd1;
  localparam int SUM_WORDS = 5;
  localparam int ACCUMULATE_READS = 8;      // five sum words, then three sample words
  localparam int PAIRS = 12;                // sample pairs, one add and one rotation each
  localparam int ROTATIONS = 18;            // 18 x 20 pairs bring the sums back to their start
  localparam int STREAM_LENGTH = 48;
  localparam int SEARCH_STEPS = 6;
  localparam int BLOCK_BITS = 48;           // SCI and CRC, the bits that a decode must determine

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ADD,
    STORE,
    TRELLIS,
    SEND,
    DRAIN
  } phase_t;

  phase_t phase;
  logic   accumulate_job;
  logic   decode_job;
  logic   begin_job;
  logic   begin_decode;

  assign accumulate_job = job == JOB_ACCUMULATE;
  assign decode_job = job == JOB_DECODE;
  assign begin_job = start && phase == IDLE && !abort;
  assign begin_decode = begin_job && decode_job;

  // WORD ADDRESSES
  // Candidates 2j and 2j+1 share nine words from 1952 + 9j. The even one
  // takes the first four upward, the odd one the last four downward, and
  // both end in the middle word.
  function automatic logic [ADDR_W-1:0] access_address(input logic [3:0] number, input logic [2:0] index);
    logic [ADDR_W-1:0] base;
    base = ADDR_W'(SUMS_BASE) + ADDR_W'({number[3:1], 3'b000}) + ADDR_W'(number[3:1]);
    if (index >= 3'd5) begin
      return ADDR_W'(PSCCH_SCRATCH_BASE) + ADDR_W'(index - 3'd5);
    end else if (index == 3'd4) begin
      return base + ADDR_W'(4);
    end else if (number[0]) begin
      return base + ADDR_W'(8) - ADDR_W'(index);
    end
    return base + ADDR_W'(index);
  endfunction

  // Position of coded bit d_t among the 48 valid outputs of the sub-block
  // interleaver: the permutation reads column c in place bitreverse(c ^ 1),
  // and odd places hold two rows.
  function automatic logic [5:0] stream_position(input logic [5:0] step);
    logic [5:0] index;
    logic [4:0] place;
    index = step + 6'd16;
    place = {~index[0], index[1], index[2], index[3], index[4]};
    return 6'(place) + 6'(place[4:1]) + 6'(index[5] & index[4]);
  endfunction

  // CROSSBAR REQUESTS
  logic [2:0] access_index;
  logic [3:0] return_index;
  logic [3:0] outstanding;
  logic [3:0] read_count;
  logic [1:0] read_wait;
  logic       read_granted;
  logic       last_return;

  assign read_count = accumulate_job ? 4'(ACCUMULATE_READS) : 4'(SUM_WORDS);
  assign read_granted = mem_req && mem_gnt && !mem_we;
  assign last_return = phase == LOAD && mem_rvalid && return_index == read_count - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(read_granted) - 4'(mem_rvalid);
    end
  end

  // SAMPLE PAIRS
  // The samples are not stored. A sample word is used for four cycles as it
  // stands on the port, which holds it until the next read returns, so the
  // next sample word is granted four cycles after the one before at the
  // earliest. The first pair of a word is taken in the cycle it returns.
  logic       sample_return;
  logic [1:0] sample_word;
  logic [1:0] burst;                        // pairs of the word still to take
  logic [3:0] next_pair;
  logic       llr_select;
  logic [3:0] llr_pair;

  assign sample_return = phase == LOAD && accumulate_job && mem_rvalid && return_index >= 4'(SUM_WORDS);
  assign sample_word = 2'(return_index - 4'(SUM_WORDS));
  assign llr_select = sample_return || burst != 2'd0;
  assign llr_pair = sample_return ? {sample_word, 2'b00} : next_pair;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || begin_job) begin
      burst <= '0;
      next_pair <= '0;
    end else if (sample_return) begin
      burst <= 2'd3;
      next_pair <= {sample_word, 2'b01};
    end else if (burst != 2'd0) begin
      burst <= burst - 2'd1;
      next_pair <= next_pair + 4'd1;
    end
  end

  // SUM CONTROLS
  // Every add rotates the sums by 20 pairs, and six more rotations after the
  // twelfth add bring them back to their start.
  logic        llr_valid;
  logic [31:0] llr;
  logic [3:0]  llr_scrambling;
  logic [4:0]  rotation_count;
  logic        sums_rotate;
  logic        sums_shift;
  logic        sums_load_middle;
  logic        sums_store;

  assign sums_rotate = llr_valid || (phase == ADD && rotation_count >= 5'(PAIRS));
  assign sums_shift = (phase == LOAD && mem_rvalid && return_index < 4'(SUM_WORDS - 1))
    || (phase == STORE && mem_gnt);
  assign sums_load_middle = phase == LOAD && mem_rvalid && return_index == 4'(SUM_WORDS - 1);
  assign sums_store = phase == STORE;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_job) begin
      rotation_count <= '0;
    end else if (sums_rotate) begin
      rotation_count <= rotation_count + 5'd1;
    end
  end

  // TRELLIS STEPS
  logic       issuing;
  logic [5:0] trellis_step;
  logic [1:0] pass;
  logic [5:0] position;
  logic       position_valid;
  logic       position_zero;
  logic       position_keep;
  logic       last_issue;

  assign last_issue = pass == 2'd3 && trellis_step == 6'(SEARCH_STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      issuing <= 1'b0;
      trellis_step <= '0;
      pass <= '0;
      position_valid <= 1'b0;
      position_zero <= 1'b0;
      position_keep <= 1'b0;
      position <= '0;
    end else begin
      position_valid <= issuing;
      if (issuing) begin
        position_zero <= pass == 2'd3;
        position_keep <= pass != 2'd0;
        position <= stream_position(trellis_step);
      end
      if (phase == LOAD && last_return && decode_job) begin
        issuing <= 1'b1;
        trellis_step <= '0;
        pass <= '0;
      end else if (issuing) begin
        issuing <= !last_issue;
        trellis_step <= (trellis_step == 6'(STREAM_LENGTH - 1)) ? 6'd0 : trellis_step + 6'd1;
        pass <= (trellis_step == 6'(STREAM_LENGTH - 1)) ? pass + 2'd1 : pass;
      end
    end
  end

  // INFORMATION
  // The first pass reads each of the 144 sums once. Fewer non-zero sums than
  // the block has bits leave the decode undetermined: the metrics tie among
  // two or more words and the compares pick one, the all-zero word when every
  // sum is zero. Such a decode fails whatever its CRC gives. The count is
  // cleared at the start of every decode and read only at its end, so it has
  // no reset.
  logic        soft_valid;
  logic        soft_keep;
  logic [23:0] soft_bits;
  logic [23:0] soft_magnitude;
  logic [7:0]  nonzero_sums;
  logic [1:0]  nonzero_step;
  logic        informative;

  always_comb begin
    nonzero_step = '0;
    for (int i = 0; i < 3; i++) begin
      nonzero_step = nonzero_step + 2'(soft_bits[8*i +: 8] != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_decode) begin
      nonzero_sums <= '0;
    end else if (soft_valid && !soft_keep) begin
      nonzero_sums <= nonzero_sums + 8'(nonzero_step);
    end
  end

  assign informative = nonzero_sums >= 8'(BLOCK_BITS);

  // CONTROL
  logic        trace_complete;
  logic [47:0] decoded_bits;
  logic        decoded_crc_ok;
  logic        decoded_ok;

  assign decoded_ok = decoded_crc_ok && informative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      access_index <= '0;
      return_index <= '0;
      read_wait <= '0;
      result_valid <= 1'b0;
      result_crc_ok <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else if (abort) begin
      // A beat on offer stays until it is taken, as the stream protocol asks,
      // and read data still in flight is let through before busy falls.
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      read_wait <= '0;
      result_valid <= 1'b0;
      if (m_axis_tvalid && m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      if (phase != IDLE) begin
        phase <= DRAIN;
      end
    end else begin
      result_valid <= 1'b0;
      unique case (phase)
        IDLE: begin
          if (begin_job) begin
            busy <= 1'b1;
            access_index <= '0;
            return_index <= '0;
            read_wait <= '0;
            if (accumulate_job || decode_job) begin
              phase <= LOAD;
              mem_req <= 1'b1;
              mem_we <= 1'b0;
            end else begin
              phase <= DRAIN;
            end
          end
        end

        LOAD: begin
          if (read_granted) begin
            if (4'(access_index) == read_count - 4'd1) begin
              mem_req <= 1'b0;
            end else begin
              access_index <= access_index + 3'd1;
              if (access_index >= 3'(SUM_WORDS)) begin
                mem_req <= 1'b0;
                read_wait <= 2'd3;
              end
            end
          end
          if (read_wait != 2'd0) begin
            read_wait <= read_wait - 2'd1;
            if (read_wait == 2'd1) begin
              mem_req <= 1'b1;
            end
          end
          if (mem_rvalid) begin
            return_index <= return_index + 4'd1;
          end
          if (last_return) begin
            phase <= accumulate_job ? ADD : TRELLIS;
          end
        end

        ADD: begin
          if (sums_rotate && rotation_count == 5'(ROTATIONS - 1)) begin
            phase <= STORE;
            mem_req <= 1'b1;
            mem_we <= 1'b1;
            access_index <= '0;
          end
        end

        STORE: begin
          if (mem_gnt) begin
            if (access_index == 3'(SUM_WORDS - 1)) begin
              mem_req <= 1'b0;
              mem_we <= 1'b0;
              busy <= 1'b0;
              phase <= IDLE;
            end else begin
              access_index <= access_index + 3'd1;
            end
          end
        end

        TRELLIS: begin
          if (trace_complete) begin
            result_valid <= 1'b1;
            result_crc_ok <= decoded_ok;
            if (decoded_ok) begin
              m_axis_tvalid <= 1'b1;
              phase <= SEND;
            end else begin
              busy <= 1'b0;
              phase <= IDLE;
            end
          end
        end

        SEND: begin
          if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
            busy <= 1'b0;
            phase <= IDLE;
          end
        end

        DRAIN: begin
          if (m_axis_tvalid && m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
          end
          if (outstanding == 4'(mem_rvalid) && !(m_axis_tvalid && !m_axis_tready)) begin
            busy <= 1'b0;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // RESULT DATA
  // The address, the result words and the beat are read only with their
  // request, valid or beat, so they have no reset. Result words and beat are
  // kept inverted, so that the inverting flop outputs drive the sequencer's
  // registers and the stream port without inverters.
  logic [31:0] result_sci_n;
  logic [15:0] result_n_id_n;
  logic [63:0] m_axis_tdata_n;

  always_ff @(posedge clk) begin
    if (phase == IDLE && begin_job) begin
      mem_addr <= access_address(candidate, 3'd0);
    end else if (phase == LOAD && read_granted && 4'(access_index) != read_count - 4'd1) begin
      mem_addr <= access_address(candidate, access_index + 3'd1);
    end else if (phase == ADD) begin
      mem_addr <= access_address(candidate, 3'd0);
    end else if (phase == STORE && mem_gnt) begin
      mem_addr <= access_address(candidate, access_index + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == TRELLIS && trace_complete && !abort) begin
      result_sci_n <= ~decoded_bits[47:16];
      result_n_id_n <= ~decoded_bits[15:0];
      m_axis_tdata_n <= ~{12'd0, candidate, decoded_bits[15:0], decoded_bits[47:16]};
    end
  end

  assign result_sci = ~result_sci_n;
  assign result_n_id = ~result_n_id_n;
  assign m_axis_tdata = ~m_axis_tdata_n;

  assign m_axis_tlast = 1'b1;

  // SAMPLES AND LLRS
  slrx_viterbi_llr u_llr (
    .clk        (clk),
    .rst_n      (rst_n),
    .cancel     (abort),
    .select     (llr_select),
    .pair       (llr_pair),
    .word       (mem_rdata),
    .column     (column),
    .shift      (pscch_llr_shift),
    .llr_valid  (llr_valid),
    .llr        (llr),
    .scrambling (llr_scrambling)
  );

  // RATE-RECOVERY SUMS
  slrx_viterbi_sums u_sums (
    .clk            (clk),
    .rst_n          (rst_n),
    .cancel         (abort),
    .odd            (candidate[0]),
    .clear          (accumulate_job && first),
    .shift          (sums_shift),
    .store          (sums_store),
    .load_middle    (sums_load_middle),
    .word_in        (mem_rdata),
    .wdata          (mem_wdata),
    .rotate         (sums_rotate),
    .add            (llr_valid),
    .column         (column),
    .llr            (llr),
    .scrambling     (llr_scrambling),
    .soft_select    (position_valid),
    .soft_zero      (position_zero),
    .soft_keep_in   (position_keep),
    .position       (position),
    .soft_valid     (soft_valid),
    .soft_keep      (soft_keep),
    .soft_bits      (soft_bits),
    .soft_magnitude (soft_magnitude)
  );

  // ADD COMPARE SELECT
  logic        write_next;
  logic [63:0] decisions;

  slrx_viterbi_acs u_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .cancel         (abort),
    .clear          (begin_decode),
    .soft_valid     (soft_valid),
    .soft_keep      (soft_keep),
    .soft_bits      (soft_bits),
    .soft_magnitude (soft_magnitude),
    .write_next     (write_next),
    .decisions      (decisions)
  );

  // TRACEBACK AND CRC
  slrx_viterbi_traceback u_traceback (
    .clk        (clk),
    .rst_n      (rst_n),
    .cancel     (abort),
    .clear      (begin_decode),
    .write_next (write_next),
    .decisions  (decisions),
    .complete   (trace_complete),
    .bits       (decoded_bits),
    .crc_ok     (decoded_crc_ok)
  );

endmodule
