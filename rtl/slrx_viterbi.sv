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
  localparam int ADD_STEPS = 21;            // 12 sample pairs, 18 rotations, 1 shift out
  localparam int STREAM_LENGTH = 48;
  localparam int SEARCH_STEPS = 6;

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

  // SUB-UNIT CONTROLS
  logic [4:0]  add_step;
  logic        sums_shift;
  logic        sums_load_middle;
  logic        sums_take;
  logic        sums_merge;
  logic        shift_due;
  logic        sums_rotate;
  logic        llr_load;
  logic        llr_select;
  logic        llr_valid;
  logic [31:0] llr;
  logic [3:0]  llr_scrambling;

  always_comb begin
    sums_shift = shift_due;
    sums_take = 1'b0;
    sums_merge = phase == STORE && access_index == 3'd3;
    sums_load_middle = 1'b0;
    llr_load = 1'b0;
    if (phase == LOAD && mem_rvalid) begin
      sums_shift = return_index < 4'd4;
      sums_load_middle = return_index == 4'd4;
      llr_load = return_index > 4'd4;
    end
    if (phase == ADD && add_step == 5'(ADD_STEPS - 1)) begin
      sums_shift = 1'b1;
      sums_take = 1'b1;
    end
    if (phase == STORE && mem_gnt) begin
      sums_take = access_index <= 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      shift_due <= 1'b0;
    end else begin
      shift_due <= phase == STORE && mem_gnt && access_index < 3'd3;
    end
  end

  assign llr_select = phase == ADD && add_step < 5'd12;
  assign sums_rotate = phase == ADD && add_step >= 5'd2 && add_step < 5'd20;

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

  // CONTROL
  logic        trace_complete;
  logic [47:0] decoded_bits;
  logic        decoded_crc_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      access_index <= '0;
      return_index <= '0;
      add_step <= '0;
      result_valid <= 1'b0;
      result_crc_ok <= 1'b0;
      result_sci <= '0;
      result_n_id <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
    end else if (abort) begin
      // A beat on offer stays until it is taken, as the stream protocol asks,
      // and read data still in flight is let through before busy falls.
      mem_req <= 1'b0;
      mem_we <= 1'b0;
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
            if (accumulate_job || decode_job) begin
              phase <= LOAD;
              mem_req <= 1'b1;
              mem_we <= 1'b0;
              mem_addr <= access_address(candidate, 3'd0);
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
              mem_addr <= access_address(candidate, access_index + 3'd1);
            end
          end
          if (mem_rvalid) begin
            return_index <= return_index + 4'd1;
          end
          if (last_return) begin
            phase <= accumulate_job ? ADD : TRELLIS;
            add_step <= '0;
          end
        end

        ADD: begin
          add_step <= add_step + 5'd1;
          if (add_step == 5'(ADD_STEPS - 1)) begin
            phase <= STORE;
            mem_req <= 1'b1;
            mem_we <= 1'b1;
            mem_addr <= access_address(candidate, 3'd0);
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
              mem_addr <= access_address(candidate, access_index + 3'd1);
            end
          end
        end

        TRELLIS: begin
          if (trace_complete) begin
            result_valid <= 1'b1;
            result_crc_ok <= decoded_crc_ok;
            result_sci <= decoded_bits[47:16];
            result_n_id <= decoded_bits[15:0];
            if (decoded_crc_ok) begin
              m_axis_tvalid <= 1'b1;
              m_axis_tdata <= {12'd0, candidate, decoded_bits[15:0], decoded_bits[47:16]};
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

  assign m_axis_tlast = 1'b1;

  // SAMPLES AND LLRS
  slrx_viterbi_llr u_llr (
    .clk        (clk),
    .rst_n      (rst_n),
    .cancel     (abort),
    .load       (llr_load),
    .load_index (2'(return_index - 4'd5)),
    .load_data  (mem_rdata),
    .select     (llr_select),
    .pair       (add_step[3:0]),
    .column     (column),
    .shift      (pscch_llr_shift),
    .llr_valid  (llr_valid),
    .llr        (llr),
    .scrambling (llr_scrambling)
  );

  // RATE-RECOVERY SUMS
  logic        soft_valid;
  logic        soft_keep;
  logic [23:0] soft_bits;
  logic [23:0] soft_magnitude;

  slrx_viterbi_sums u_sums (
    .clk            (clk),
    .rst_n          (rst_n),
    .cancel         (abort),
    .odd            (candidate[0]),
    .clear          (accumulate_job && first),
    .shift          (sums_shift),
    .load_middle    (sums_load_middle),
    .take           (sums_take),
    .take_second    (shift_due),
    .merge          (sums_merge),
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
