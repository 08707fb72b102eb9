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
  localparam bit PAIRS = (LANES != 1);                  // two butterfly columns a cycle for radix 1 to 3
  localparam int FIFO_DEPTH = (LANES == 1) ? 6 : 12;    // chunks between the lanes and the matrix
  localparam int ROWS = 6;
  localparam int SLOTS = 16;
  localparam int RETURN_STAGES = XBAR_READ_LATENCY;
  localparam int LANE_STAGES = 3;
  localparam int ENGINE_STAGES = 4;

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
  logic        issue_done;
  logic        issue_second;           // second read of a chunk that straddles two words
  logic [9:0]  slice;
  logic [9:0]  slice_total;
  logic [2:0]  row;
  logic [13:0] group_base;             // input address of the group K
  logic [9:0]  offset;                 // l of the slice's first position
  logic [9:0]  group_span;             // K S
  logic [31:0] group_phase;            // K S 2^32 / M
  logic [13:0] row_offset;             // q S
  logic [9:0]  exponent;               // q K S mod M
  logic [31:0] row_phase;              // q K S 2^32 / M
  logic [9:0]  butterfly;              // K of the last stage
  logic [13:0] linear_address;
  logic [31:0] phase [3];              // q K 2^32 / M of the last stage

  logic [13:0] chunk_address;
  logic        chunk_bypass;
  logic [15:0] chunk_angle [3];
  logic [2:0]  chunk_index;
  logic        chunk_closes;           // last chunk of its slice
  logic [2:0]  chunk_columns;
  logic        chunk_buffer;
  logic        chunk_split;
  logic [9:0]  quarter;
  logic [9:0]  exponent_sum;
  logic        exponent_wraps;

  assign quarter = length >> 2;
  assign exponent_sum = exponent + group_span;
  assign exponent_wraps = (exponent_sum >= length);

  always_comb begin
    chunk_angle[0] = 16'((row_phase + 32'h8000) >> 16);
    chunk_angle[1] = '0;
    chunk_angle[2] = '0;
    if (last_stage) begin
      chunk_address = linear_address;
      chunk_bypass = (butterfly == '0);
      for (int q = 0; q < 3; q++) begin
        chunk_angle[q] = 16'((phase[q] + 32'h8000) >> 16);
      end
      chunk_index = {1'b0, butterfly[1:0]};
      chunk_closes = (butterfly[1:0] == 2'd3) || (butterfly == quarter - 10'd1);
      chunk_columns = {1'b0, butterfly[1:0]} + 3'd1;
      chunk_buffer = butterfly[2];
    end else begin
      chunk_address = group_base + row_offset + 14'(offset);
      chunk_bypass = (exponent == '0);
      chunk_index = row;
      chunk_closes = (row == radix - 3'd1);
      chunk_columns = 3'd4;
      chunk_buffer = slice[0];
    end
    chunk_split = (chunk_address[2:0] > 3'd4);
  end

  // READ PORT
  logic        read_free;
  logic        read_load;
  logic        read_new_chunk;
  logic        write_hold;
  logic [10:0] read_candidate;
  logic        read_req_next;
  logic [10:0] read_addr_next;
  logic [9:0]  credit;
  logic        credit_take;
  logic        credit_give;
  logic        read_second;            // the request is the second read of a chunk
  logic        read_split;
  logic [2:0]  read_slot;
  logic [2:0]  read_index;
  logic        read_closes;
  logic [2:0]  read_columns;
  logic        read_buffer;
  logic        read_last_stage;
  logic        read_bypass;
  logic [15:0] read_angle [3];

  assign read_free = !mem_rd_req || mem_rd_gnt;
  assign write_hold = mem_wr_req && !mem_wr_gnt;
  assign read_candidate = issue_second ? (mem_rd_addr + 11'd1) : chunk_address[13:3];
  assign read_new_chunk = (state == RUN) && !issue_second && !issue_done && (credit < 10'(FIFO_DEPTH))
                          && (LANES != 1 || !mem_rd_req);
  assign read_load = read_free && (issue_second || read_new_chunk)
                     && !(write_hold && (read_candidate[2:0] == mem_wr_addr[2:0]));
  assign read_req_next = read_load || (mem_rd_req && !mem_rd_gnt);
  assign read_addr_next = read_load ? read_candidate : mem_rd_addr;
  assign credit_take = read_load && !issue_second;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_rd_req <= 1'b0;
      mem_rd_addr <= '0;
      read_second <= 1'b0;
      read_split <= 1'b0;
      read_slot <= '0;
      read_index <= '0;
      read_closes <= 1'b0;
      read_columns <= '0;
      read_buffer <= 1'b0;
      read_last_stage <= 1'b0;
      read_bypass <= 1'b0;
      for (int q = 0; q < 3; q++) begin
        read_angle[q] <= '0;
      end
    end else if (read_load) begin
      mem_rd_req <= 1'b1;
      mem_rd_addr <= read_candidate;
      read_second <= issue_second;
      if (!issue_second) begin
        read_split <= chunk_split;
        read_slot <= chunk_address[2:0];
        read_index <= chunk_index;
        read_closes <= chunk_closes;
        read_columns <= chunk_columns;
        read_buffer <= chunk_buffer;
        read_last_stage <= last_stage;
        read_bypass <= chunk_bypass;
        for (int q = 0; q < 3; q++) begin
          read_angle[q] <= chunk_angle[q];
        end
      end
    end else if (read_free) begin
      mem_rd_req <= 1'b0;
    end
  end

  // GENERATOR STEP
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
      butterfly <= '0;
      linear_address <= '0;
      for (int q = 0; q < 3; q++) begin
        phase[q] <= '0;
      end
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
      butterfly <= '0;
      linear_address <= in_base;
      for (int q = 0; q < 3; q++) begin
        phase[q] <= '0;
      end
    end else if (read_load) begin
      if (issue_second) begin
        issue_second <= 1'b0;
      end else begin
        issue_second <= chunk_split;
        if (last_stage) begin
          butterfly <= butterfly + 10'd1;
          linear_address <= linear_address + 14'd4;
          phase[0] <= phase[0] + inverse;
          phase[1] <= phase[1] + (inverse << 1);
          phase[2] <= phase[2] + (inverse << 1) + inverse;
          issue_done <= (butterfly == slice_total - 10'd1);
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
  // Each unit sees the angle of the granted request, so its result arrives with the read data.
  logic [15:0] unit_cosine [3];
  logic [15:0] unit_sine [3];

  for (genvar u = 0; u < 3; u++) begin : g_sincos
    slrx_sincos u_sincos (
      .clk    (clk),
      .rst_n  (rst_n),
      .angle  (read_angle[u]),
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
    logic [2:0] index;
    logic       closes;
    logic [2:0] columns;
    logic       buffer;
    logic       last_stage;
    logic       bypass;
  } return_tag_t;

  return_tag_t return_pipe [RETURN_STAGES];
  return_tag_t arriving;
  logic [31:0] gathered [4];
  logic [31:0] gathered_next [4];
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
                          slot: read_slot, index: read_index, closes: read_closes, columns: read_columns,
                          buffer: read_buffer, last_stage: read_last_stage, bypass: read_bypass};
      for (int s = 1; s < RETURN_STAGES; s++) begin
        return_pipe[s] <= return_pipe[s-1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] source_slot;
      source_slot = {1'b0, arriving.slot} + 4'(i);
      gathered_next[i] = gathered[i];
      if (arriving.second ? source_slot[3] : !source_slot[3]) begin
        gathered_next[i] = mem_rd_rdata[32 * source_slot[2:0] +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int i = 0; i < 4; i++) begin
        gathered[i] <= '0;
      end
    end else if (mem_rd_rvalid && arriving.valid) begin
      for (int i = 0; i < 4; i++) begin
        gathered[i] <= gathered_next[i];
      end
    end
  end

  // LANES
  // At LANES = 1 the two lanes take a chunk in two beats and the twiddles wait one cycle.
  logic        beat_valid [BEATS];
  logic [31:0] beat_sample [BEATS][4];
  logic [15:0] beat_cosine [BEATS][3];
  logic [15:0] beat_sine [BEATS][3];
  return_tag_t beat_tag [BEATS];
  logic [31:0] lane_in [LANE_COUNT];
  logic [15:0] lane_cosine [LANE_COUNT];
  logic [15:0] lane_sine [LANE_COUNT];
  logic        lane_bypass [LANE_COUNT];
  logic [31:0] lane_out [LANE_COUNT];

  assign beat_valid[0] = chunk_ready;
  assign beat_sample[0] = gathered_next;
  assign beat_cosine[0] = unit_cosine;
  assign beat_sine[0] = unit_sine;
  assign beat_tag[0] = arriving;

  if (BEATS == 2) begin : g_second_beat
    logic        held_valid;
    logic [15:0] held_cosine [3];
    logic [15:0] held_sine [3];
    return_tag_t held_tag;

    always_ff @(posedge clk) begin
      if (!rst_n || abort) begin
        held_valid <= 1'b0;
        held_tag <= '0;
        for (int u = 0; u < 3; u++) begin
          held_cosine[u] <= '0;
          held_sine[u] <= '0;
        end
      end else begin
        held_valid <= chunk_ready;
        held_tag <= arriving;
        for (int u = 0; u < 3; u++) begin
          held_cosine[u] <= unit_cosine[u];
          held_sine[u] <= unit_sine[u];
        end
      end
    end

    assign beat_valid[1] = held_valid;
    assign beat_sample[1] = gathered;
    assign beat_cosine[1] = held_cosine;
    assign beat_sine[1] = held_sine;
    assign beat_tag[1] = held_tag;
  end

  logic        lane_valid;
  logic        lane_beat;
  return_tag_t lane_tag;

  always_comb begin
    lane_valid = 1'b0;
    lane_beat = 1'b0;
    lane_tag = beat_tag[0];
    for (int b = 0; b < BEATS; b++) begin
      if (beat_valid[b]) begin
        lane_valid = 1'b1;
        lane_beat = (b == 1);
        lane_tag = beat_tag[b];
      end
    end
    for (int i = 0; i < LANE_COUNT; i++) begin
      int q;
      lane_in[i] = '0;
      lane_cosine[i] = '0;
      lane_sine[i] = '0;
      lane_bypass[i] = 1'b1;
      for (int b = 0; b < BEATS; b++) begin
        if (beat_valid[b]) begin
          q = b * LANE_COUNT + i;
          lane_in[i] = beat_sample[b][q];
          if (beat_tag[b].last_stage) begin
            lane_bypass[i] = beat_tag[b].bypass || (q == 0);
            if (q != 0) begin
              lane_cosine[i] = beat_cosine[b][q-1];
              lane_sine[i] = beat_sine[b][q-1];
            end
          end else begin
            lane_bypass[i] = beat_tag[b].bypass;
            lane_cosine[i] = beat_cosine[b][0];
            lane_sine[i] = beat_sine[b][0];
          end
        end
      end
    end
  end

  for (genvar i = 0; i < LANE_COUNT; i++) begin : g_lane
    slrx_idft_rotate u_rotate (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_sample  (lane_in[i]),
      .cosine     (lane_cosine[i]),
      .sine       (lane_sine[i]),
      .bypass     (lane_bypass[i]),
      .out_sample (lane_out[i])
    );
  end

  logic        lane_pipe_valid [LANE_STAGES];
  logic        lane_pipe_beat [LANE_STAGES];
  return_tag_t lane_pipe_tag [LANE_STAGES];
  logic [31:0] lane_held [LANE_COUNT];
  logic        fifo_push;
  logic [31:0] fifo_push_data [4];
  return_tag_t fifo_push_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int s = 0; s < LANE_STAGES; s++) begin
        lane_pipe_valid[s] <= 1'b0;
        lane_pipe_beat[s] <= 1'b0;
        lane_pipe_tag[s] <= '0;
      end
      for (int i = 0; i < LANE_COUNT; i++) begin
        lane_held[i] <= '0;
      end
    end else begin
      lane_pipe_valid[0] <= lane_valid;
      lane_pipe_beat[0] <= lane_beat;
      lane_pipe_tag[0] <= lane_tag;
      for (int s = 1; s < LANE_STAGES; s++) begin
        lane_pipe_valid[s] <= lane_pipe_valid[s-1];
        lane_pipe_beat[s] <= lane_pipe_beat[s-1];
        lane_pipe_tag[s] <= lane_pipe_tag[s-1];
      end
      if (lane_pipe_valid[LANE_STAGES-1] && !lane_pipe_beat[LANE_STAGES-1]) begin
        for (int i = 0; i < LANE_COUNT; i++) begin
          lane_held[i] <= lane_out[i];
        end
      end
    end
  end

  always_comb begin
    fifo_push = lane_pipe_valid[LANE_STAGES-1] && (BEATS == 1 || lane_pipe_beat[LANE_STAGES-1]);
    fifo_push_tag = lane_pipe_tag[LANE_STAGES-1];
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

  // CHUNK FIFO
  localparam int POINTER_W = $clog2(FIFO_DEPTH);

  logic [31:0]          fifo_data [FIFO_DEPTH][4];
  return_tag_t          fifo_tag [FIFO_DEPTH];
  logic [POINTER_W-1:0] fifo_head;
  logic [POINTER_W-1:0] fifo_tail;
  logic [POINTER_W:0]   fifo_count;
  logic                 fifo_pop;
  return_tag_t          head_tag;
  logic                 buffer_full [2];
  logic [2:0]           buffer_columns [2];

  assign head_tag = fifo_tag[fifo_head];
  assign fifo_pop = (fifo_count != '0) && !buffer_full[head_tag.buffer];
  assign credit_give = fifo_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      credit <= '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        fifo_tag[e] <= '0;
        for (int i = 0; i < 4; i++) begin
          fifo_data[e][i] <= '0;
        end
      end
    end else begin
      if (fifo_push) begin
        fifo_tag[fifo_tail] <= fifo_push_tag;
        for (int i = 0; i < 4; i++) begin
          fifo_data[fifo_tail][i] <= fifo_push_data[i];
        end
        fifo_tail <= (fifo_tail == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= (fifo_head == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + (POINTER_W + 1)'(fifo_push) - (POINTER_W + 1)'(fifo_pop);
      credit <= credit + 10'(credit_take) - 10'(credit_give);
    end
  end

  // MATRIX
  // Two slices of up to six rows by four positions. The last stage writes a butterfly into a
  // column, every other stage writes a chunk into a row.
  logic [31:0] matrix [2][ROWS][4];
  logic        engine_buffer;
  logic [2:0]  engine_column;
  logic        engine_issue;
  logic        engine_pair;
  logic        engine_finishes;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int b = 0; b < 2; b++) begin
        buffer_full[b] <= 1'b0;
        buffer_columns[b] <= '0;
        for (int r = 0; r < ROWS; r++) begin
          for (int c = 0; c < 4; c++) begin
            matrix[b][r][c] <= '0;
          end
        end
      end
    end else begin
      if (fifo_pop) begin
        for (int i = 0; i < 4; i++) begin
          if (head_tag.last_stage) begin
            matrix[head_tag.buffer][i][head_tag.index[1:0]] <= fifo_data[fifo_head][i];
          end else begin
            matrix[head_tag.buffer][head_tag.index][i] <= fifo_data[fifo_head][i];
          end
        end
        if (head_tag.closes) begin
          buffer_full[head_tag.buffer] <= 1'b1;
          buffer_columns[head_tag.buffer] <= head_tag.columns;
        end
      end
      if (engine_finishes) begin
        buffer_full[engine_buffer] <= 1'b0;
      end
    end
  end

  // BUTTERFLY ENGINE
  logic [31:0] unit_a_in [6];
  logic [31:0] unit_b_in [6];
  logic        unit_a_valid;
  logic [31:0] unit_a_out [6];
  logic        unit_b_valid;
  logic [31:0] unit_b_out [6];
  logic [3:0]  in_flight;              // samples a row still waits for from the engine
  logic [1:0]  engine_step;
  logic        row_space;
  logic        engine_pipe_valid [ENGINE_STAGES];
  logic        engine_pipe_pair [ENGINE_STAGES];
  logic        delivered;
  logic [1:0]  delivered_count;

  assign engine_pair = PAIRS && (radix <= 3'd3) && (engine_column + 3'd1 < buffer_columns[engine_buffer]);
  assign engine_step = engine_pair ? 2'd2 : 2'd1;
  assign engine_issue = (state == RUN) && buffer_full[engine_buffer] && row_space;
  assign engine_finishes = engine_issue && (engine_column + 3'(engine_step) >= buffer_columns[engine_buffer]);
  assign delivered = engine_pipe_valid[ENGINE_STAGES-1];
  assign delivered_count = engine_pipe_pair[ENGINE_STAGES-1] ? 2'd2 : 2'd1;

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      unit_a_in[r] = matrix[engine_buffer][r][engine_column[1:0]];
      unit_b_in[r] = '0;
    end
    for (int r = 0; r < 3; r++) begin
      unit_b_in[r] = matrix[engine_buffer][r][engine_column[1:0] + 2'd1];
    end
  end

  slrx_idft_butterfly #(.FULL(1'b1)) u_unit_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (engine_issue),
    .radix      (radix),
    .shift      (shift),
    .in_sample  (unit_a_in),
    .out_valid  (unit_a_valid),
    .out_sample (unit_a_out)
  );

  if (PAIRS) begin : g_unit_b
    slrx_idft_butterfly #(.FULL(1'b0)) u_unit_b (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (engine_issue && engine_pair),
      .radix      (radix),
      .shift      (shift),
      .in_sample  (unit_b_in),
      .out_valid  (unit_b_valid),
      .out_sample (unit_b_out)
    );
  end else begin : g_no_unit_b
    assign unit_b_valid = 1'b0;
    for (genvar r = 0; r < 6; r++) begin : g_zero
      assign unit_b_out[r] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      engine_buffer <= 1'b0;
      engine_column <= '0;
      in_flight <= '0;
      for (int s = 0; s < ENGINE_STAGES; s++) begin
        engine_pipe_valid[s] <= 1'b0;
        engine_pipe_pair[s] <= 1'b0;
      end
    end else begin
      if (entering_run) begin
        engine_buffer <= 1'b0;
        engine_column <= '0;
      end else if (engine_issue) begin
        if (engine_finishes) begin
          engine_column <= '0;
          engine_buffer <= ~engine_buffer;
        end else begin
          engine_column <= engine_column + 3'(engine_step);
        end
      end
      engine_pipe_valid[0] <= engine_issue;
      engine_pipe_pair[0] <= engine_issue && engine_pair;
      for (int s = 1; s < ENGINE_STAGES; s++) begin
        engine_pipe_valid[s] <= engine_pipe_valid[s-1];
        engine_pipe_pair[s] <= engine_pipe_pair[s-1];
      end
      in_flight <= in_flight + (engine_issue ? 4'(engine_step) : 4'd0)
                   - (delivered ? 4'(delivered_count) : 4'd0);
    end
  end

  // OUTPUT ROWS
  // Row m collects output stream m, which runs from out_base + m M / R. Its sixteen slots hold the
  // samples from the start of the oldest unwritten word on, so a finished word waits while the next
  // one fills. Slot 0 is the first sample of the stream's first word.
  logic [31:0] slots [ROWS][SLOTS];
  logic [13:0] next_address [ROWS];
  logic [13:0] tail_address [ROWS];
  logic [13:0] end_address [ROWS];
  logic [3:0]  next_slot [ROWS];
  logic [3:0]  word_slot [ROWS];
  logic        filling [ROWS];          // read of a partial word outstanding
  logic        filled [ROWS];           // partial word completed from the buffer
  logic [10:0] tail_word [ROWS];
  logic [13:0] word_limit [ROWS];
  logic        row_active [ROWS];
  logic        row_pending [ROWS];      // samples of the tail word not yet written
  logic        word_complete [ROWS];
  logic        word_partial [ROWS];
  logic        can_write [ROWS];
  logic        can_fill [ROWS];
  logic [4:0]  row_free [ROWS];
  logic [255:0] row_word [ROWS];
  logic        rows_done;

  always_comb begin
    row_space = 1'b1;
    rows_done = 1'b1;
    for (int m = 0; m < ROWS; m++) begin
      logic [13:0] word_end;
      logic [13:0] occupied;
      row_active[m] = (3'(m) < radix);
      tail_word[m] = tail_address[m][13:3];
      word_end = {tail_word[m], 3'b000} + 14'd8;
      word_limit[m] = (word_end < end_address[m]) ? word_end : end_address[m];
      row_pending[m] = row_active[m] && (tail_address[m] < end_address[m]);
      word_partial[m] = (tail_address[m][2:0] != 3'd0) || (word_limit[m] != word_end);
      word_complete[m] = row_pending[m] && (next_address[m] >= word_limit[m]);
      occupied = next_address[m] - {tail_word[m], 3'b000};
      row_free[m] = 5'd16 - 5'(occupied);
      if (row_active[m] && (row_free[m] < 5'(in_flight) + 5'(engine_step))) begin
        row_space = 1'b0;
      end
      if (row_pending[m] || filling[m]) begin
        rows_done = 1'b0;
      end
      for (int j = 0; j < 8; j++) begin
        row_word[m][32 * j +: 32] = slots[m][word_slot[m] + 4'(j)];
      end
    end

    // A partial word is completed only once no higher stream still owes samples to the same word,
    // so the streams that share a word write it from the highest down.
    for (int m = 0; m < ROWS; m++) begin
      logic blocked;
      blocked = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        if (r > m && row_pending[r] && (tail_word[r] == tail_word[m])) begin
          blocked = 1'b1;
        end
      end
      can_write[m] = word_complete[m] && (!word_partial[m] || filled[m]);
      can_fill[m] = word_complete[m] && word_partial[m] && !filled[m] && !filling[m] && !blocked;
    end
  end

  // WRITE PORT
  typedef struct packed {
    logic       valid;
    logic [2:0] row;
  } fill_tag_t;

  logic        write_free;
  logic        write_load;
  logic        write_found;
  logic [2:0]  write_row;
  logic        write_is_fill;
  fill_tag_t   fill_pipe [RETURN_STAGES];
  fill_tag_t   fill_arriving;
  logic [2:0]  write_fill_row;         // row of the request in the port register

  assign write_free = !mem_wr_req || mem_wr_gnt;
  assign fill_arriving = fill_pipe[RETURN_STAGES-1];

  // A row whose word sits in the bank the read port asks for next cycle waits, and another goes.
  always_comb begin
    write_found = 1'b0;
    write_row = '0;
    write_is_fill = 1'b0;
    for (int m = ROWS - 1; m >= 0; m--) begin
      if ((can_write[m] || can_fill[m]) && !(read_req_next && (read_addr_next[2:0] == tail_word[m][2:0]))) begin
        write_found = 1'b1;
        write_row = 3'(m);
        write_is_fill = !can_write[m];
      end
    end
  end

  assign write_load = write_free && write_found;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_wr_req <= 1'b0;
      mem_wr_we <= 1'b0;
      mem_wr_addr <= '0;
      mem_wr_wdata <= '0;
      write_fill_row <= '0;
      for (int s = 0; s < RETURN_STAGES; s++) begin
        fill_pipe[s] <= '0;
      end
    end else begin
      if (write_load) begin
        mem_wr_req <= 1'b1;
        mem_wr_we <= !write_is_fill;
        mem_wr_addr <= tail_word[write_row];
        mem_wr_wdata <= write_is_fill ? '0 : row_word[write_row];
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

  // ROW UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int m = 0; m < ROWS; m++) begin
        next_address[m] <= '0;
        tail_address[m] <= '0;
        end_address[m] <= '0;
        next_slot[m] <= '0;
        word_slot[m] <= '0;
        filling[m] <= 1'b0;
        filled[m] <= 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          slots[m][s] <= '0;
        end
      end
    end else if (entering_run) begin
      for (int m = 0; m < ROWS; m++) begin
        logic [13:0] stream_start;
        stream_start = out_base + 14'(part) * 14'(m);
        next_address[m] <= stream_start;
        tail_address[m] <= stream_start;
        end_address[m] <= stream_start + 14'(part);
        next_slot[m] <= {1'b0, stream_start[2:0]};
        word_slot[m] <= '0;
        filling[m] <= 1'b0;
        filled[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < ROWS; m++) begin
        // engine output
        if (delivered && row_active[m]) begin
          slots[m][next_slot[m]] <= unit_a_out[m];
          if (delivered_count == 2'd2) begin
            slots[m][next_slot[m] + 4'd1] <= unit_b_out[m];
          end
          next_slot[m] <= next_slot[m] + 4'(delivered_count);
          next_address[m] <= next_address[m] + 14'(delivered_count);
        end

        // completed word leaves
        if (write_load && !write_is_fill && (write_row == 3'(m))) begin
          tail_address[m] <= word_limit[m];
          word_slot[m] <= word_slot[m] + 4'd8;
          filled[m] <= 1'b0;
        end
        if (write_load && write_is_fill && (write_row == 3'(m))) begin
          filling[m] <= 1'b1;
        end

        // read of a partial word returns: take the samples outside this stream
        if (mem_wr_rvalid && fill_arriving.valid && (fill_arriving.row == 3'(m))) begin
          for (int j = 0; j < 8; j++) begin
            logic [13:0] address;
            address = {tail_word[m], 3'(j)};
            if (address < tail_address[m] || address >= word_limit[m]) begin
              slots[m][word_slot[m] + 4'(j)] <= mem_wr_rdata[32 * j +: 32];
            end
          end
          filling[m] <= 1'b0;
          filled[m] <= 1'b1;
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

  assign pass_done = (state == RUN) && issue_done && reads_quiet && !buffer_full[0] && !buffer_full[1]
                     && (in_flight == '0) && rows_done && !mem_wr_req;

endmodule
