// Mixed-radix inverse DFT of 12 N points through the buffer, one stage a pass.
module slrx_idft
  import slrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         start,
  output logic         busy,
  input  logic [9:0]   length,
  input  logic [13:0]  source,
  input  logic [13:0]  destination,
  input  logic [10:0]  work_base,
  output logic         mem_rd_req,
  output logic         mem_rd_we,
  output logic [10:0]  mem_rd_addr,
  output logic [255:0] mem_rd_wdata,
  input  logic         mem_rd_gnt,
  input  logic         mem_rd_rvalid,
  input  logic [255:0] mem_rd_rdata,
  output logic         mem_wr_req,
  output logic         mem_wr_we,
  output logic [10:0]  mem_wr_addr,
  output logic [255:0] mem_wr_wdata,
  input  logic         mem_wr_gnt,
  input  logic         mem_wr_rvalid,
  input  logic [255:0] mem_wr_rdata
);

  localparam int LANE_COUNT = (LANES == 1) ? 2 : 4;     // twiddle lanes
  localparam int BEATS = 4 / LANE_COUNT;                // lane cycles a chunk
  localparam bit PAIRS = (LANES != 1);                  // two butterfly columns a cycle for radix 2 and 3
  localparam int UNITS = (LANES == 1) ? 2 : 3;          // sine generators
  localparam int FIFO_DEPTH = (LANES == 1) ? 6 : 10;    // chunks between the read issue and the matrix
  localparam int ROWS = 6;
  localparam int RING_MAX = 12;
  localparam int RETURN_STAGES = XBAR_READ_LATENCY;
  localparam int ENGINE_STAGES = 2;

  // Slots of the ring of output stream m. Streams 4 and 5 serve radix 5 and 6 only, whose slices
  // leave more time to write a finished word.
  function automatic int ring_slots(input int m);
    return (m < 4) ? 12 : 8;
  endfunction

  function automatic logic [3:0] ring_wrap(input logic [4:0] slot, input int m);
    return (slot >= 5'(ring_slots(m))) ? 4'(slot - 5'(ring_slots(m))) : slot[3:0];
  endfunction

  // Words start at slot 0 and 8 of a ring of 16, at slot 0, 8 and 4 of a ring of 12.
  function automatic int ring_turns(input int m);
    return (ring_slots(m) % 8 == 0) ? ring_slots(m) / 8 : ring_slots(m) / 4;
  endfunction

  function automatic int turn_start(input int turn, input int m);
    return (8 * turn) % ring_slots(m);
  endfunction

  // The read port only reads.
  assign mem_rd_we = 1'b0;
  assign mem_rd_wdata = '0;

  // PLAN
  logic        supported;
  logic [2:0]  pass_total;
  logic [14:0] radices;
  logic [9:0]  shifts;
  logic [31:0] inverse;

  slrx_idft_plan u_plan (
    .length    (length),
    .supported (supported),
    .passes    (pass_total),
    .radices   (radices),
    .shifts    (shifts),
    .inverse   (inverse)
  );

  // Exact quotient of a multiple of the radix, for lengths up to 576.
  function automatic logic [9:0] divide(input logic [9:0] value, input logic [2:0] radix);
    logic [21:0] scaled;
    case (radix)
      3'd2: return value >> 1;
      3'd3: begin
        scaled = 22'(value) * 22'd683;
        return scaled[20:11];
      end
      3'd4: return value >> 2;
      3'd5: begin
        scaled = 22'(value) * 22'd1639;
        return 10'(scaled >> 13);
      end
      3'd6: begin
        scaled = 22'(value) * 22'd683;
        return scaled[21:12];
      end
      default: return value;
    endcase
  endfunction

  // JOB STATE
  typedef enum logic [1:0] {IDLE, SETUP, PREPARE, RUN} state_t;

  state_t      state;
  logic [2:0]  pass;
  logic        prepare_step;
  logic        pass_done;
  logic [9:0]  remaining;              // transform length left to split
  logic [2:0]  radix;
  logic [1:0]  shift;
  logic [9:0]  span;                   // S: samples between the inputs of one butterfly
  logic [9:0]  part;                   // M / R: length of each output stream
  logic        last_stage;             // S = 1, chunks are whole butterflies
  logic [13:0] in_base;
  logic [13:0] out_base;
  logic [31:0] span_phase;             // S 2^32 / M
  logic [31:0] wrap_phase;             // M 2^32 / M, a little off 2^32
  logic [31:0] prepare_product;

  logic [2:0]  setup_radix;
  logic [9:0]  setup_span;
  logic [13:0] work_a;
  logic [13:0] work_b;
  logic        two_arrays;             // both working arrays fit the working plane

  assign busy = (state != IDLE);
  always_comb begin
    case (pass)
      3'd0: setup_radix = radices[2:0];
      3'd1: setup_radix = radices[5:3];
      3'd2: setup_radix = radices[8:6];
      3'd3: setup_radix = radices[11:9];
      default: setup_radix = radices[14:12];
    endcase
  end
  assign setup_span = divide(remaining, setup_radix);
  assign work_a = {work_base, 3'b000};
  assign work_b = work_a + 14'((length + 10'd7) & ~10'd7);
  assign two_arrays = (length <= 10'd288);
  assign prepare_product = 32'((prepare_step ? 42'(length) : 42'(span)) * 42'(inverse));

  // Sample address of array k of the job: source, working plane halves or destination, destination.
  function automatic logic [13:0] array_base(input logic [2:0] index);
    logic [2:0] from_end;
    from_end = pass_total - 3'd1 - index;
    if (index == 3'd0) begin
      return source;
    end else if (index == pass_total) begin
      return destination;
    end else if (two_arrays) begin
      return index[0] ? work_a : work_b;
    end
    return from_end[0] ? destination : work_a;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      pass <= '0;
      prepare_step <= 1'b0;
      remaining <= '0;
      radix <= '0;
      shift <= '0;
      span <= '0;
      part <= '0;
      last_stage <= 1'b0;
      in_base <= '0;
      out_base <= '0;
      span_phase <= '0;
      wrap_phase <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && supported) begin
            state <= SETUP;
            pass <= '0;
            remaining <= length;
          end
        end
        SETUP: begin
          radix <= setup_radix;
          case (pass)
            3'd0: shift <= shifts[1:0];
            3'd1: shift <= shifts[3:2];
            3'd2: shift <= shifts[5:4];
            3'd3: shift <= shifts[7:6];
            default: shift <= shifts[9:8];
          endcase
          span <= setup_span;
          part <= divide(length, setup_radix);
          last_stage <= (setup_span == 10'd1);
          in_base <= array_base(pass);
          out_base <= array_base(pass + 3'd1);
          prepare_step <= 1'b0;
          state <= PREPARE;
        end
        PREPARE: begin
          if (prepare_step) begin
            wrap_phase <= prepare_product;
            state <= RUN;
          end else begin
            span_phase <= prepare_product;
          end
          prepare_step <= ~prepare_step;
        end
        RUN: begin
          if (pass_done) begin
            remaining <= span;
            if (pass == pass_total - 3'd1) begin
              state <= IDLE;
            end else begin
              pass <= pass + 3'd1;
              state <= SETUP;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic entering_run;
  assign entering_run = (state == PREPARE) && prepare_step;

  // CHUNK GENERATOR
  // A chunk is four consecutive input samples of one row of a slice (a butterfly for the last
  // stage). Row mode walks positions p = K S + l in slices of four and rows q within a slice.
  // Slices alternate between the two layouts of the matrix.
  logic        issue_done;
  logic        issue_second;           // second read of a chunk that straddles two words
  logic [9:0]  slice;
  logic [9:0]  slice_total;
  logic [2:0]  row;
  logic [13:0] group_base;             // input address of the group K, or of the butterfly K
  logic [9:0]  offset;                 // l of the slice's first position
  logic [9:0]  group_span;             // K S
  logic [31:0] group_phase;            // K S 2^32 / M, or K 2^32 / M in the last stage
  logic [13:0] row_offset;             // q S
  logic [9:0]  exponent;               // q K S mod M
  logic [31:0] row_phase;              // q K S 2^32 / M

  logic [13:0] chunk_address;
  logic        chunk_bypass;
  logic [15:0] chunk_angle [3];
  logic        chunk_closes;           // last row of its slice
  logic        chunk_split;
  logic [9:0]  quarter;
  logic [9:0]  exponent_sum;
  logic        exponent_wraps;
  logic [31:0] double_phase;
  logic [31:0] triple_phase;

  assign quarter = length >> 2;
  assign exponent_sum = exponent + group_span;
  assign exponent_wraps = (exponent_sum >= length);
  assign double_phase = group_phase << 1;
  assign triple_phase = group_phase + double_phase;

  always_comb begin
    if (last_stage) begin
      chunk_address = group_base;
      chunk_bypass = (slice == '0);
      chunk_angle[0] = 16'((group_phase + 32'h8000) >> 16);
      chunk_angle[1] = 16'((double_phase + 32'h8000) >> 16);
      chunk_angle[2] = 16'((triple_phase + 32'h8000) >> 16);
      chunk_closes = 1'b0;
    end else begin
      chunk_address = group_base + row_offset + 14'(offset);
      chunk_bypass = (exponent == '0);
      for (int u = 0; u < 3; u++) begin
        chunk_angle[u] = 16'((row_phase + 32'h8000) >> 16);
      end
      chunk_closes = (row == radix - 3'd1);
    end
    chunk_split = (chunk_address[2:0] > 3'd4);
  end

  // READ PORT
  logic        read_free;
  logic        write_free;
  logic        read_load;
  logic        read_ask;
  logic        read_new_chunk;
  logic [10:0] read_candidate;
  logic [2:0]  read_bank;              // bank of read_candidate
  logic [3:0]  credit;                 // chunks issued and not yet taken from the queue
  logic        credit_take;
  logic        credit_give;
  logic        read_second;            // the request is the second read of a chunk
  logic        read_split;
  logic [2:0]  read_slot;
  logic [2:0]  read_row;
  logic        read_layout;
  logic        read_closes;
  logic        read_last_stage;
  logic        read_bypass;
  logic [15:0] read_angle [3];
  logic        read_completes;         // grant of the read that completes a chunk
  logic        chunk_blocked;          // an urgent word takes the bank of the chunk read
  logic [2:0]  chunk_bank;             // bank of chunk_address, from a register
  logic [2:0]  step_bank;              // bank of the chunk after this one

  assign read_free = !mem_rd_req || mem_rd_gnt;
  assign write_free = !mem_wr_req || mem_wr_gnt;
  assign read_candidate = issue_second ? (mem_rd_addr + 11'd1) : chunk_address[13:3];
  assign read_bank = issue_second ? (mem_rd_addr[2:0] + 3'd1) : chunk_bank;
  assign read_new_chunk = (state == RUN) && !issue_second && !issue_done && (credit < 4'(FIFO_DEPTH))
                          && (LANES != 1 || !mem_rd_req);
  assign read_ask = issue_second || read_new_chunk;
  assign read_load = read_free && read_ask
                     && (write_free ? !chunk_blocked : (read_bank != mem_wr_addr[2:0]));
  assign credit_take = read_load && !issue_second;
  assign read_completes = mem_rd_req && mem_rd_gnt && (!read_split || read_second);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_rd_req <= 1'b0;
      mem_rd_addr <= '0;
      read_second <= 1'b0;
      read_split <= 1'b0;
      read_slot <= '0;
      read_row <= '0;
      read_layout <= 1'b0;
      read_closes <= 1'b0;
      read_last_stage <= 1'b0;
      read_bypass <= 1'b0;
      for (int u = 0; u < 3; u++) begin
        read_angle[u] <= '0;
      end
    end else if (read_load) begin
      mem_rd_req <= 1'b1;
      mem_rd_addr <= read_candidate;
      read_second <= issue_second;
      if (!issue_second) begin
        read_split <= chunk_split;
        read_slot <= chunk_address[2:0];
        read_row <= row;
        read_layout <= slice[0];
        read_closes <= chunk_closes;
        read_last_stage <= last_stage;
        read_bypass <= chunk_bypass;
        for (int u = 0; u < 3; u++) begin
          read_angle[u] <= chunk_angle[u];
        end
      end
    end else if (read_free) begin
      mem_rd_req <= 1'b0;
    end
  end

  // GENERATOR STEP
  // The bank of the next chunk follows the generator in a register of its own, so that the write
  // port compares banks without waiting for the address sum.
  always_comb begin
    logic [5:0] step_address;
    if (last_stage) begin
      step_address = group_base[5:0] + 6'd4;
    end else if (row == radix - 3'd1) begin
      if (offset + 10'd4 == span) begin
        step_address = group_base[5:0] + remaining[5:0];
      end else begin
        step_address = group_base[5:0] + offset[5:0] + 6'd4;
      end
    end else begin
      step_address = group_base[5:0] + row_offset[5:0] + span[5:0] + offset[5:0];
    end
    step_bank = step_address[5:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      chunk_bank <= '0;
    end else if (entering_run) begin
      chunk_bank <= in_base[5:3];
    end else if (read_load && !issue_second) begin
      chunk_bank <= step_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      issue_done <= 1'b1;
      issue_second <= 1'b0;
      slice <= '0;
      slice_total <= '0;
      row <= '0;
      group_base <= '0;
      offset <= '0;
      group_span <= '0;
      group_phase <= '0;
      row_offset <= '0;
      exponent <= '0;
      row_phase <= '0;
    end else if (entering_run) begin
      issue_done <= 1'b0;
      issue_second <= 1'b0;
      slice <= '0;
      slice_total <= last_stage ? quarter : (part >> 2);
      row <= '0;
      group_base <= in_base;
      offset <= '0;
      group_span <= '0;
      group_phase <= '0;
      row_offset <= '0;
      exponent <= '0;
      row_phase <= '0;
    end else if (read_load) begin
      if (issue_second) begin
        issue_second <= 1'b0;
      end else begin
        issue_second <= chunk_split;
        if (last_stage) begin
          slice <= slice + 10'd1;
          group_base <= group_base + 14'd4;
          group_phase <= group_phase + inverse;
          issue_done <= (slice == slice_total - 10'd1);
        end else if (row == radix - 3'd1) begin
          row <= '0;
          row_offset <= '0;
          exponent <= '0;
          row_phase <= '0;
          slice <= slice + 10'd1;
          issue_done <= (slice == slice_total - 10'd1);
          if (offset + 10'd4 == span) begin
            offset <= '0;
            group_base <= group_base + 14'(remaining);
            group_span <= group_span + span;
            group_phase <= group_phase + span_phase;
          end else begin
            offset <= offset + 10'd4;
          end
        end else begin
          row <= row + 3'd1;
          row_offset <= row_offset + 14'(span);
          exponent <= exponent_wraps ? (exponent_sum - length) : exponent_sum;
          row_phase <= row_phase + group_phase - (exponent_wraps ? wrap_phase : 32'd0);
        end
      end
    end
  end

  // TWIDDLES
  // A generator takes its angle the cycle after the grant that completes a chunk, so that its
  // phasor meets the chunk in the lanes. Row stages give every generator the chunk's angle. The
  // last stage gives lane q + 1 the angle of input q + 1; at LANES = 1 the second beat takes
  // inputs 2 and 3 a cycle later.
  logic [15:0] unit_angle [UNITS];
  logic [15:0] unit_cosine [UNITS];
  logic [15:0] unit_sine [UNITS];
  logic        second_beat_angles;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      second_beat_angles <= 1'b0;
      for (int u = 0; u < UNITS; u++) begin
        unit_angle[u] <= '0;
      end
    end else begin
      second_beat_angles <= (BEATS == 2) && read_completes && read_last_stage;
      if (read_completes) begin
        for (int u = 0; u < UNITS; u++) begin
          unit_angle[u] <= read_angle[(BEATS == 2) ? 0 : u];
        end
      end else if (second_beat_angles) begin
        unit_angle[0] <= read_angle[2];
        unit_angle[UNITS-1] <= read_angle[1];
      end
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_sincos
    slrx_sincos u_sincos (
      .clk    (clk),
      .rst_n  (rst_n),
      .angle  (unit_angle[u]),
      .cosine (unit_cosine[u]),
      .sine   (unit_sine[u])
    );
  end

  // RETURN PATH
  typedef struct packed {
    logic       valid;
    logic       second;
    logic       split;
    logic [2:0] slot;
    logic [2:0] row;
    logic       layout;
    logic       closes;
    logic       last_stage;
    logic       bypass;
  } return_tag_t;

  typedef struct packed {
    logic [2:0] row;
    logic       layout;
    logic       closes;
  } chunk_tag_t;

  return_tag_t return_pipe [RETURN_STAGES];
  return_tag_t arriving;
  logic        chunk_ready;

  assign arriving = return_pipe[RETURN_STAGES-1];
  // Data of reads granted before an abort can still arrive, and only reads in the pipe count.
  assign chunk_ready = mem_rd_rvalid && arriving.valid && (!arriving.split || arriving.second);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int s = 0; s < RETURN_STAGES; s++) begin
        return_pipe[s] <= '0;
      end
    end else begin
      return_pipe[0] <= '{valid: mem_rd_req && mem_rd_gnt, second: read_second, split: read_split,
                          slot: read_slot, row: read_row, layout: read_layout, closes: read_closes,
                          last_stage: read_last_stage, bypass: read_bypass};
      for (int s = 1; s < RETURN_STAGES; s++) begin
        return_pipe[s] <= return_pipe[s-1];
      end
    end
  end

  // LANES
  // The chunk register feeds the lanes straight. A chunk that straddles two words fills it from
  // both reads. At LANES = 1 the two lanes take samples 0 and 1, then the register moves samples
  // 2 and 3 down for the second beat.
  logic [31:0] chunk_sample [4];
  logic        lane_valid;
  logic        lane_beat;
  chunk_tag_t  lane_tag;
  logic        lane_bypass [LANE_COUNT];
  logic [15:0] lane_cosine [LANE_COUNT];
  logic [15:0] lane_sine [LANE_COUNT];
  logic [31:0] lane_out [LANE_COUNT];

  // The chunk register holds data only and is read under the lane valid bit, so it has no reset.
  always_ff @(posedge clk) begin
    if (mem_rd_rvalid && arriving.valid) begin
      for (int i = 0; i < 4; i++) begin
        logic [3:0] source_slot;
        source_slot = {1'b0, arriving.slot} + 4'(i);
        if (arriving.second ? source_slot[3] : !source_slot[3]) begin
          chunk_sample[i] <= mem_rd_rdata[32 * source_slot[2:0] +: 32];
        end
      end
    end else if (BEATS == 2 && lane_valid && !lane_beat) begin
      chunk_sample[0] <= chunk_sample[2];
      chunk_sample[1] <= chunk_sample[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      lane_valid <= 1'b0;
      lane_beat <= 1'b0;
      lane_tag <= '0;
      for (int i = 0; i < LANE_COUNT; i++) begin
        lane_bypass[i] <= 1'b1;
      end
    end else if (chunk_ready) begin
      lane_valid <= 1'b1;
      lane_beat <= 1'b0;
      lane_tag <= '{row: arriving.row, layout: arriving.layout, closes: arriving.closes};
      for (int i = 0; i < LANE_COUNT; i++) begin
        lane_bypass[i] <= arriving.bypass || (arriving.last_stage && i == 0);
      end
    end else if (BEATS == 2 && lane_valid && !lane_beat) begin
      lane_beat <= 1'b1;
      for (int i = 0; i < LANE_COUNT; i++) begin
        lane_bypass[i] <= lane_bypass[1];
      end
    end else begin
      lane_valid <= 1'b0;
      lane_beat <= 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < LANE_COUNT; i++) begin
      int u;
      if (BEATS == 2) begin
        u = (i == 0) ? UNITS - 1 : 0;
      end else begin
        u = (i == 0) ? 0 : i - 1;
      end
      lane_cosine[i] = unit_cosine[u];
      lane_sine[i] = unit_sine[u];
    end
  end

  for (genvar i = 0; i < LANE_COUNT; i++) begin : g_lane
    slrx_idft_rotate u_rotate (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_sample  (chunk_sample[i]),
      .cosine     (lane_cosine[i]),
      .sine       (lane_sine[i]),
      .bypass     (lane_bypass[i]),
      .out_sample (lane_out[i])
    );
  end

  logic        rotated_valid;
  logic        rotated_beat;
  chunk_tag_t  rotated_tag;
  logic [31:0] lane_held [LANE_COUNT];
  logic        fifo_push;
  logic [31:0] fifo_push_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      rotated_valid <= 1'b0;
      rotated_beat <= 1'b0;
      rotated_tag <= '0;
    end else begin
      rotated_valid <= lane_valid;
      rotated_beat <= lane_beat;
      rotated_tag <= lane_tag;
    end
  end

  if (BEATS == 2) begin : g_first_beat
    always_ff @(posedge clk) begin
      if (!rst_n || abort) begin
        for (int i = 0; i < LANE_COUNT; i++) begin
          lane_held[i] <= '0;
        end
      end else if (rotated_valid && !rotated_beat) begin
        for (int i = 0; i < LANE_COUNT; i++) begin
          lane_held[i] <= lane_out[i];
        end
      end
    end
  end else begin : g_one_beat
    for (genvar i = 0; i < LANE_COUNT; i++) begin : g_held
      assign lane_held[i] = '0;
    end
  end

  always_comb begin
    fifo_push = rotated_valid && (BEATS == 1 || rotated_beat);
    for (int i = 0; i < 4; i++) begin
      if (BEATS == 1) begin
        fifo_push_data[i] = lane_out[i % LANE_COUNT];
      end else if (i < LANE_COUNT) begin
        fifo_push_data[i] = lane_held[i % LANE_COUNT];
      end else begin
        fifo_push_data[i] = lane_out[i % LANE_COUNT];
      end
    end
  end

  // CHUNK QUEUE
  // A read is issued only while the queue has room for every chunk in flight.
  localparam int POINTER_W = $clog2(FIFO_DEPTH);

  logic [31:0]          fifo_data [FIFO_DEPTH][4];
  chunk_tag_t           fifo_tag [FIFO_DEPTH];
  logic [POINTER_W-1:0] fifo_head;
  logic [POINTER_W-1:0] fifo_tail;
  logic [POINTER_W:0]   fifo_count;
  logic                 fifo_pop;
  chunk_tag_t           head_tag;
  logic [31:0]          head_data [4];

  always_comb begin
    head_tag = '0;
    for (int i = 0; i < 4; i++) begin
      head_data[i] = '0;
    end
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (fifo_head == POINTER_W'(e)) begin
        head_tag = fifo_tag[e];
        head_data = fifo_data[e];
      end
    end
  end

  assign credit_give = fifo_pop;

  // Queued samples have no reset, since only entries below the count are read.
  always_ff @(posedge clk) begin
    if (fifo_push) begin
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        if (fifo_tail == POINTER_W'(e)) begin
          fifo_data[e] <= fifo_push_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      credit <= '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        fifo_tag[e] <= '0;
      end
    end else begin
      if (fifo_push) begin
        for (int e = 0; e < FIFO_DEPTH; e++) begin
          if (fifo_tail == POINTER_W'(e)) begin
            fifo_tag[e] <= rotated_tag;
          end
        end
        fifo_tail <= (fifo_tail == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= (fifo_head == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + (POINTER_W + 1)'(fifo_push) - (POINTER_W + 1)'(fifo_pop);
      credit <= credit + 4'(credit_take) - 4'(credit_give);
    end
  end

  // MATRIX
  // One slice of up to six rows by four positions. Rows 0 to 3 of alternate slices go in as
  // rows (layout 0) or as columns (layout 1), so that row r of the next slice can move in as soon
  // as the butterflies have taken column r of this one. Rows 4 and 5 always go in as rows, once
  // every column is taken. The last stage passes its chunks to the butterflies directly.
  logic [31:0] matrix [ROWS][4];
  logic        slice_full;             // the slice in the matrix is complete
  logic        engine_layout;
  logic [2:0]  engine_column;
  logic        engine_issue;
  logic        engine_pair;
  logic [2:0]  engine_step;
  logic        engine_finishes;
  logic [2:0]  columns_taken;          // columns of the slice taken by the end of this cycle
  logic        row_space;              // every row can take the butterfly outputs of this cycle
  logic        engine_hold;
  logic        head_fits;

  assign engine_pair = PAIRS && (radix <= 3'd3);
  assign engine_step = engine_pair ? 3'd2 : 3'd1;
  assign engine_issue = (state == RUN) && !engine_hold
                        && (last_stage ? (fifo_count != '0) : slice_full);
  assign engine_finishes = engine_issue && !last_stage && (engine_column + engine_step >= 3'd4);
  assign columns_taken = engine_column + ((engine_issue && !last_stage) ? engine_step : 3'd0);

  // Rows of the next slice wait for their columns; its closing row waits for the whole slice.
  always_comb begin
    if (!slice_full) begin
      head_fits = 1'b1;
    end else if (head_tag.closes || head_tag.row >= 3'd4) begin
      head_fits = engine_finishes;
    end else begin
      head_fits = ({1'b0, head_tag.row} < {1'b0, columns_taken});
    end
  end

  assign fifo_pop = (fifo_count != '0) && (last_stage ? engine_issue : head_fits);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      slice_full <= 1'b0;
      engine_layout <= 1'b0;
      engine_column <= '0;
    end else begin
      if (engine_finishes) begin
        slice_full <= 1'b0;
        engine_column <= '0;
      end else if (engine_issue && !last_stage) begin
        engine_column <= engine_column + engine_step;
      end
      if (fifo_pop && !last_stage && head_tag.closes) begin
        slice_full <= 1'b1;
        engine_layout <= head_tag.layout;
      end
    end
  end

  // The matrix has no reset. A slice is taken only once its closing row is in, and rows that its
  // radix leaves out reach no output that is written.
  always_ff @(posedge clk) begin
    if (fifo_pop && !last_stage) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < 4; c++) begin
          if ((!head_tag.layout || r >= 4) && (head_tag.row == 3'(r))) begin
            matrix[r][c] <= head_data[c];
          end else if (head_tag.layout && r < 4 && (head_tag.row == 3'(c))) begin
            matrix[r][c] <= head_data[r];
          end
        end
      end
    end
  end

  // BUTTERFLIES
  logic [31:0] engine_in [6];
  logic        delivered;
  logic [31:0] delivered_sample [6];
  logic        engine_busy;            // a column is in the butterfly pipeline
  logic        engine_pipe_valid [ENGINE_STAGES];
  logic        engine_pipe_pair [ENGINE_STAGES];
  logic [1:0]  delivered_count;

  // Column c of the slice, and for a pair column c + 1 on inputs 3 to 5.
  function automatic logic [31:0] element(input logic [2:0] q, input logic [1:0] column);
    if (engine_layout && q < 3'd4) begin
      return matrix[column][q[1:0]];
    end
    return matrix[q][column];
  endfunction

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      engine_in[q] = element(3'(q), engine_column[1:0]);
    end
    if (engine_pair) begin
      for (int q = 0; q < 3; q++) begin
        engine_in[q+3] = element(3'(q), engine_column[1:0] + 2'd1);
      end
    end
    if (last_stage) begin
      for (int q = 0; q < 4; q++) begin
        engine_in[q] = head_data[q];
      end
    end
  end

  assign engine_hold = delivered && !row_space;

  slrx_idft_butterfly u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (engine_hold),
    .in_valid   (engine_issue),
    .radix      (radix),
    .shift      (shift),
    .in_sample  (engine_in),
    .out_valid  (delivered),
    .out_sample (delivered_sample)
  );

  assign delivered_count = engine_pipe_pair[ENGINE_STAGES-1] ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int s = 0; s < ENGINE_STAGES; s++) begin
        engine_pipe_valid[s] <= 1'b0;
        engine_pipe_pair[s] <= 1'b0;
      end
    end else if (!engine_hold) begin
      engine_pipe_valid[0] <= engine_issue;
      engine_pipe_pair[0] <= engine_issue && engine_pair;
      for (int s = 1; s < ENGINE_STAGES; s++) begin
        engine_pipe_valid[s] <= engine_pipe_valid[s-1];
        engine_pipe_pair[s] <= engine_pipe_pair[s-1];
      end
    end
  end

  always_comb begin
    engine_busy = 1'b0;
    for (int s = 0; s < ENGINE_STAGES; s++) begin
      engine_busy = engine_busy || engine_pipe_valid[s];
    end
  end

  // OUTPUT ROWS
  // Row m collects output stream m, which runs from out_base + m M / R, in a ring of slots that
  // holds the samples from the start of its oldest unwritten word (the tail word) on. A finished
  // word thus waits while the next one fills. Slot 0 is the first sample of the stream's first word.
  // The row counts its stream end and its delivered samples from the start of the tail word, so the
  // choice of the word to write compares a few bits and no addresses.
  logic [31:0]  slots [ROWS][RING_MAX];
  logic [10:0]  tail_word [ROWS];
  logic [2:0]   tail_offset [ROWS];     // first sample of the tail word in the stream
  logic [7:0]   stream_left [ROWS];     // stream end from the tail word, at most 180 + 7 (540 points)
  logic [3:0]   occupied [ROWS];        // samples delivered from the tail word on, at most 12
  logic [3:0]   next_slot [ROWS];
  logic [1:0]   word_turn [ROWS];       // position of the tail word in the ring
  logic         filling [ROWS];         // read of a partial word outstanding
  logic         filled [ROWS];          // partial word completed from the buffer
  logic         row_active [ROWS];
  logic         last_word [ROWS];       // the stream ends inside the tail word
  logic         row_pending [ROWS];     // samples of the tail word not yet written
  logic         word_complete [ROWS];
  logic         word_partial [ROWS];
  logic         row_crowded [ROWS];     // no room for the butterfly outputs of this cycle
  logic         can_write [ROWS];
  logic         can_fill [ROWS];
  logic [255:0] row_word [ROWS];
  logic [7:0]   foreign [ROWS];         // samples of the tail word outside the stream
  logic         rows_done;

  always_comb begin
    row_space = 1'b1;
    rows_done = 1'b1;
    for (int m = 0; m < ROWS; m++) begin
      row_active[m] = (3'(m) < radix);
      last_word[m] = (stream_left[m] < 8'd8);
      row_pending[m] = row_active[m] && (stream_left[m] > 8'(tail_offset[m]));
      word_partial[m] = (tail_offset[m] != 3'd0) || last_word[m];
      for (int j = 0; j < 8; j++) begin
        foreign[m][j] = (3'(j) < tail_offset[m]) || (last_word[m] && (3'(j) >= stream_left[m][2:0]));
      end
      if (last_word[m]) begin
        word_complete[m] = row_pending[m] && (occupied[m] >= {1'b0, stream_left[m][2:0]});
      end else begin
        word_complete[m] = row_pending[m] && (occupied[m] >= 4'd8);
      end
      row_crowded[m] = row_active[m] && (5'(ring_slots(m)) - 5'(occupied[m]) < 5'(delivered_count));
      if (row_crowded[m]) begin
        row_space = 1'b0;
      end
      if (row_pending[m] || filling[m]) begin
        rows_done = 1'b0;
      end
      row_word[m] = '0;
      for (int k = 0; k < ring_turns(m); k++) begin
        if (word_turn[m] == 2'(k)) begin
          for (int j = 0; j < 8; j++) begin
            row_word[m][32 * j +: 32] = slots[m][(turn_start(k, m) + j) % ring_slots(m)];
          end
        end
      end
    end

    // A partial word is completed only once no higher stream still owes samples to the same word,
    // so the streams that share a word write it from the highest down. Its read may go out as soon
    // as the word is the oldest unwritten one of its stream.
    for (int m = 0; m < ROWS; m++) begin
      logic blocked;
      blocked = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        if (r > m && row_pending[r] && (tail_word[r] == tail_word[m])) begin
          blocked = 1'b1;
        end
      end
      can_write[m] = word_complete[m] && (!word_partial[m] || filled[m]);
      can_fill[m] = row_pending[m] && word_partial[m] && !filled[m] && !filling[m] && !blocked;
    end
  end

  // WRITE PORT
  typedef struct packed {
    logic       valid;
    logic [2:0] row;
  } fill_tag_t;

  logic            write_load;
  logic            write_found;
  logic            write_is_fill;
  logic [ROWS-1:0] write_pick;         // one-hot row of the request that loads
  logic [2:0]      write_row;
  logic [10:0]     write_address;
  logic [255:0]    write_word;
  fill_tag_t       fill_pipe [RETURN_STAGES];
  fill_tag_t       fill_arriving;
  logic [2:0]      write_fill_row;     // row of the request in the port register

  assign fill_arriving = fill_pipe[RETURN_STAGES-1];

  // The lowest wanted row, one-hot.
  function automatic logic [ROWS-1:0] lowest(input logic [ROWS-1:0] wanted);
    logic [ROWS-1:0] pick;
    logic            taken;
    pick = '0;
    taken = 1'b0;
    for (int m = 0; m < ROWS; m++) begin
      pick[m] = wanted[m] && !taken;
      taken = taken || wanted[m];
    end
    return pick;
  endfunction

  // A finished word that keeps the butterflies waiting goes first and keeps its bank from a new
  // read, though not from a read the crossbar holds. Otherwise a row whose word sits in the bank the
  // read port asks for next cycle waits, and another goes. Of several rows the lowest goes.
  // The row is chosen twice, once for a read port that is free this cycle and once for a read that
  // the crossbar holds, and the read grant takes one of the two at the end. The grants of this
  // cycle thus reach the write word through a single selection and not through the priority.
  logic [ROWS-1:0] ready;              // word to write or to fill
  logic [ROWS-1:0] writable;
  logic [ROWS-1:0] urgent;
  logic [ROWS-1:0] held_clash;         // tail word in the bank of the read in the port register
  logic [ROWS-1:0] chunk_clash;        // tail word in the bank of the next read
  logic [ROWS-1:0] urgent_pick;
  logic [ROWS-1:0] free_pick;          // read port free
  logic [ROWS-1:0] held_urgent;
  logic [ROWS-1:0] held_pick;          // read held by the crossbar

  always_comb begin
    for (int m = 0; m < ROWS; m++) begin
      writable[m] = can_write[m];
      ready[m] = can_write[m] || can_fill[m];
      urgent[m] = can_write[m] && row_crowded[m];
      held_clash[m] = (mem_rd_addr[2:0] == tail_word[m][2:0]);
      chunk_clash[m] = (read_bank == tail_word[m][2:0]);
    end

    // Read port free. Only an urgent word blocks the chunk read, so without one the read goes
    // whenever it is asked for.
    urgent_pick = lowest(urgent);
    chunk_blocked = (state == RUN) && ((urgent_pick & chunk_clash) != '0);
    if (urgent != '0) begin
      free_pick = urgent_pick;
    end else begin
      free_pick = lowest(ready & ~(read_ask ? chunk_clash : '0));
    end

    // read held
    held_urgent = urgent & ~held_clash;
    if (held_urgent != '0) begin
      held_pick = lowest(held_urgent);
    end else begin
      held_pick = lowest(ready & ~held_clash);
    end
  end

  assign write_pick = read_free ? free_pick : held_pick;
  assign write_found = read_free ? (free_pick != '0) : (held_pick != '0);
  assign write_is_fill = ((write_pick & ~writable) != '0);

  always_comb begin
    write_row = '0;
    write_address = '0;
    write_word = '0;
    for (int m = 0; m < ROWS; m++) begin
      write_row = write_row | (write_pick[m] ? 3'(m) : 3'd0);
      write_address = write_address | (write_pick[m] ? tail_word[m] : 11'd0);
      write_word = write_word | (write_pick[m] ? row_word[m] : 256'd0);
    end
  end

  // Rows hold the previous pass until the pass starts, so the port waits for RUN.
  assign write_load = (state == RUN) && write_free && write_found;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_wr_req <= 1'b0;
      mem_wr_we <= 1'b0;
      mem_wr_addr <= '0;
      write_fill_row <= '0;
      for (int s = 0; s < RETURN_STAGES; s++) begin
        fill_pipe[s] <= '0;
      end
    end else begin
      if (write_load) begin
        mem_wr_req <= 1'b1;
        mem_wr_we <= !write_is_fill;
        mem_wr_addr <= write_address;
        write_fill_row <= write_row;
      end else if (write_free) begin
        mem_wr_req <= 1'b0;
      end
      fill_pipe[0] <= '{valid: mem_wr_req && mem_wr_gnt && !mem_wr_we, row: write_fill_row};
      for (int s = 1; s < RETURN_STAGES; s++) begin
        fill_pipe[s] <= fill_pipe[s-1];
      end
    end
  end

  // The write word is read by the crossbar only under a grant, so it has no reset.
  always_ff @(posedge clk) begin
    if (write_load) begin
      mem_wr_wdata <= write_word;
    end
  end

  // ROW UPDATES
  // A written word moves the tail to the next word, or for the last word of the stream to its end,
  // which stays in the same word.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int m = 0; m < ROWS; m++) begin
        tail_word[m] <= '0;
        tail_offset[m] <= '0;
        stream_left[m] <= '0;
        occupied[m] <= '0;
        next_slot[m] <= '0;
        word_turn[m] <= '0;
        filling[m] <= 1'b0;
        filled[m] <= 1'b0;
      end
    end else if (entering_run) begin
      for (int m = 0; m < ROWS; m++) begin
        logic [13:0] stream_start;
        stream_start = out_base + 14'(part) * 14'(m);
        tail_word[m] <= stream_start[13:3];
        tail_offset[m] <= stream_start[2:0];
        stream_left[m] <= 8'(stream_start[2:0]) + 8'(part);
        occupied[m] <= {1'b0, stream_start[2:0]};
        next_slot[m] <= {1'b0, stream_start[2:0]};
        word_turn[m] <= '0;
        filling[m] <= 1'b0;
        filled[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < ROWS; m++) begin
        logic arrives;
        logic leaves;
        logic advances;
        arrives = delivered && row_space && row_active[m];
        leaves = write_load && write_pick[m] && writable[m];
        advances = leaves && !last_word[m];

        // butterfly output
        if (arrives) begin
          next_slot[m] <= ring_wrap(5'(next_slot[m]) + 5'(delivered_count), m);
        end
        occupied[m] <= occupied[m] + (arrives ? 4'(delivered_count) : 4'd0) - (advances ? 4'd8 : 4'd0);

        // completed word leaves
        if (leaves) begin
          word_turn[m] <= (word_turn[m] == 2'(ring_turns(m) - 1)) ? 2'd0 : word_turn[m] + 2'd1;
          filled[m] <= 1'b0;
        end
        if (advances) begin
          tail_word[m] <= tail_word[m] + 11'd1;
          tail_offset[m] <= '0;
          stream_left[m] <= stream_left[m] - 8'd8;
        end else if (leaves) begin
          tail_offset[m] <= stream_left[m][2:0];
        end
        if (write_load && write_pick[m] && !writable[m]) begin
          filling[m] <= 1'b1;
        end

        // read of a partial word returns
        if (mem_wr_rvalid && fill_arriving.valid && (fill_arriving.row == 3'(m))) begin
          filling[m] <= 1'b0;
          filled[m] <= 1'b1;
        end
      end
    end
  end

  // Slots have no reset. A word is written only once the pass has delivered or filled every sample
  // of it.
  always_ff @(posedge clk) begin
    for (int m = 0; m < ROWS; m++) begin
      // butterfly output. A pair starts on the parity of the stream's first slot, so the slots of
      // the other parity take its second sample.
      if (delivered && row_space && row_active[m]) begin
        for (int s = 0; s < ring_slots(m); s++) begin
          if (next_slot[m] == 4'(s)
              || (delivered_count == 2'd2 && ring_wrap(5'(next_slot[m]) + 5'd1, m) == 4'(s))) begin
            if (m < 3 && engine_pair && (s % 2 != 0) != next_slot[m][0]) begin
              slots[m][s] <= delivered_sample[(m + 3) % ROWS];
            end else begin
              slots[m][s] <= delivered_sample[m];
            end
          end
        end
      end

      // read of a partial word returns: take the samples outside this stream
      if (mem_wr_rvalid && fill_arriving.valid && (fill_arriving.row == 3'(m))) begin
        for (int j = 0; j < 8; j++) begin
          for (int k = 0; k < ring_turns(m); k++) begin
            if (foreign[m][j] && word_turn[m] == 2'(k)) begin
              slots[m][(turn_start(k, m) + j) % ring_slots(m)] <= mem_wr_rdata[32 * j +: 32];
            end
          end
        end
      end
    end
  end

  // PASS END
  logic reads_quiet;

  always_comb begin
    reads_quiet = !mem_rd_req && (credit == '0) && !return_pipe[0].valid;
    for (int s = 0; s < RETURN_STAGES; s++) begin
      if (return_pipe[s].valid || fill_pipe[s].valid) begin
        reads_quiet = 1'b0;
      end
    end
  end

  assign pass_done = (state == RUN) && issue_done && reads_quiet && !slice_full
                     && !engine_busy && rows_done && !mem_wr_req;

endmodule
