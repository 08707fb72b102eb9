// Maximum ratio combining of one symbol over two antennas with interpolated estimates.
module slrx_mrc
  import slrx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          abort,
  input  logic          start,
  output logic          busy,
  input  logic          pscch,
  input  logic [3:0]    symbol,
  input  logic [9:0]    first_subcarrier,
  input  logic [9:0]    length,
  input  logic [3:0]    mrc_shift,
  input  logic [15:0]   gain_ant0,
  input  logic [15:0]   gain_ant1,
  output logic          gain_valid,
  output logic [31:0]   gain_sum,
  output logic          mem_a_req,
  output logic          mem_a_we,
  output logic [10:0]   mem_a_addr,
  output logic [255:0]  mem_a_wdata,
  input  logic          mem_a_gnt,
  input  logic          mem_a_rvalid,
  input  logic [255:0]  mem_a_rdata,
  output logic          mem_b_req,
  output logic          mem_b_we,
  output logic [10:0]   mem_b_addr,
  output logic [255:0]  mem_b_wdata,
  input  logic          mem_b_gnt,
  input  logic          mem_b_rvalid,
  input  logic [255:0]  mem_b_rdata
);

  localparam int STAGES = 4;                // register stages of slrx_mrc_lane
  localparam int BUFFERS = LANES + 1;       // groups of received words held at once

  // JOB
  logic        running;
  logic        finishing;
  logic        interpolated;
  logic [3:0]  near_symbol;
  logic [3:0]  far_symbol;
  logic [6:0]  last_group;                  // groups of one word, counted from the first
  logic        head_half;                   // the first word starts at slot 4
  logic        tail_half;                   // the last word ends at slot 3
  logic        split;                       // PSCCH output slots are input slots plus 4
  logic [10:0] base_a [3];                  // antenna 0: received, near, far words of group 0
  logic [10:0] base_b [3];
  logic [10:0] output_base;
  logic [1:0]  last_stream;
  logic [9:0]  last_subcarrier;

  assign last_subcarrier = first_subcarrier + length - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interpolated <= 1'b0;
      last_group <= '0;
      head_half <= 1'b0;
      tail_half <= 1'b0;
      split <= 1'b0;
      last_stream <= 2'd1;
      output_base <= '0;
    end else if (start) begin
      interpolated <= (symbol > 4'd2) && (symbol < 4'd11);
      last_stream <= ((symbol > 4'd2) && (symbol < 4'd11)) ? 2'd2 : 2'd1;
      last_group <= last_subcarrier[9:3] - first_subcarrier[9:3];
      head_half <= first_subcarrier[2];
      tail_half <= !last_subcarrier[2];
      split <= pscch && first_subcarrier[2];
      output_base <= pscch ? 11'(PSCCH_SCRATCH_BASE) : data_word(symbol, 1'b0, first_subcarrier[9:3]);
    end
  end

  always_comb begin
    case (symbol)
      4'd3: begin
        near_symbol = 4'd2;
        far_symbol = 4'd5;
      end
      4'd4: begin
        near_symbol = 4'd5;
        far_symbol = 4'd2;
      end
      4'd6: begin
        near_symbol = 4'd5;
        far_symbol = 4'd8;
      end
      4'd7: begin
        near_symbol = 4'd8;
        far_symbol = 4'd5;
      end
      4'd9: begin
        near_symbol = 4'd8;
        far_symbol = 4'd11;
      end
      4'd10: begin
        near_symbol = 4'd11;
        far_symbol = 4'd8;
      end
      4'd12: begin
        near_symbol = 4'd11;
        far_symbol = 4'd11;
      end
      default: begin
        near_symbol = 4'd2;
        far_symbol = 4'd2;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        base_a[k] <= '0;
        base_b[k] <= '0;
      end
    end else if (start) begin
      base_a[0] <= data_word(symbol, 1'b0, first_subcarrier[9:3]);
      base_b[0] <= data_word(symbol, 1'b1, first_subcarrier[9:3]);
      base_a[1] <= data_word(near_symbol, 1'b0, first_subcarrier[9:3]);
      base_b[1] <= data_word(near_symbol, 1'b1, first_subcarrier[9:3]);
      base_a[2] <= data_word(far_symbol, 1'b0, first_subcarrier[9:3]);
      base_b[2] <= data_word(far_symbol, 1'b1, first_subcarrier[9:3]);
    end
  end

  // CONTROL SIGNALS
  logic       advance;
  logic [6:0] consume_group;                // groups fully taken by the lanes
  logic [3:0] slot;
  logic       group_ready;
  logic [3:0] slot_end;
  logic [3:0] slot_limit;
  logic [3:0] chunk;
  logic       take;
  logic       group_done;
  logic       final_chunk;
  logic [2:0] chunk_last_output;
  logic       word_done;
  logic [BUFFERS-1:0] buffer_select;       // one-hot, consume_group modulo BUFFERS
  logic [BUFFERS-1:0] filled_a;
  logic [BUFFERS-1:0] filled_b;

  logic [STAGES:1] stage_valid;
  logic [1:0]      stage_count [STAGES:1];
  logic [2:0]      stage_output_slot [STAGES:1];
  logic            stage_word_done [STAGES:1];
  logic            stage_final [STAGES:1];
  logic            assembly_full;

  assign advance = !(assembly_full && stage_valid[STAGES]);
  assign group_ready = running && (consume_group <= last_group)
                    && |(filled_a & buffer_select) && |(filled_b & buffer_select);

  always_comb begin
    slot_end = (consume_group == last_group && tail_half) ? 4'd4 : 4'd8;
    slot_limit = (split && slot < 4'd4) ? 4'd4 : slot_end;
    chunk = (slot_limit - slot > 4'(LANES)) ? 4'(LANES) : slot_limit - slot;
    take = advance && group_ready;
    group_done = (slot + chunk == slot_end);
    final_chunk = group_done && (consume_group == last_group);
    chunk_last_output = 3'(slot + chunk - 4'd1) ^ {split, 2'b00};
    word_done = (chunk_last_output == 3'd7) || final_chunk;
  end

  // PORTS
  logic       free_a;
  logic       free_b;
  logic       write_full;
  logic       write_waiting;
  logic       prefer_a;
  logic       write_to_a;
  logic       write_to_b;
  logic       write_granted;
  logic       write_urgent;
  logic       read_urgent_a;
  logic       read_urgent_b;
  logic [10:0] write_address;
  logic [255:0] write_data;
  logic [6:0] issue_group_a;
  logic [6:0] issue_group_b;
  logic [1:0] issue_stream_a;
  logic [1:0] issue_stream_b;
  logic       read_ok_a;
  logic       read_ok_b;
  logic [7:0] free_groups;

  assign free_a = !mem_a_req || mem_a_gnt;
  assign free_b = !mem_b_req || mem_b_gnt;
  // Reads go before the pending write, so that a group's words arrive by its turn, unless
  // the next output word is already complete and the lanes stop.
  assign read_urgent_a = read_ok_a;
  assign read_urgent_b = read_ok_b;
  assign write_urgent = write_waiting && assembly_full;
  assign write_to_a = write_waiting && free_a && (!read_urgent_a || write_urgent)
                   && (prefer_a || !free_b || (read_urgent_b && !write_urgent));
  assign write_to_b = write_waiting && free_b && (!read_urgent_b || write_urgent) && !write_to_a;
  assign write_granted = (mem_a_req && mem_a_we && mem_a_gnt) || (mem_b_req && mem_b_we && mem_b_gnt);
  // A group's reads may start as soon as the group BUFFERS before it takes its last
  // chunk, since read data lands five cycles after the grant.
  assign free_groups = {1'b0, consume_group} + 8'(BUFFERS) + {7'd0, take && group_done};
  assign read_ok_a = running && (issue_group_a <= last_group) && ({1'b0, issue_group_a} < free_groups);
  assign read_ok_b = running && (issue_group_b <= last_group) && ({1'b0, issue_group_b} < free_groups);

  function automatic logic [10:0] stream_base(input logic [10:0] base [3], input logic [1:0] stream);
    case (stream)
      2'd0: return base[0];
      2'd1: return base[1];
      default: return base[2];
    endcase
  endfunction

  // Both ports write from the one output register, so a word goes out on whichever port
  // is free first.
  assign mem_a_wdata = write_data;
  assign mem_b_wdata = write_data;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_a_req <= 1'b0;
      mem_a_we <= 1'b0;
      mem_a_addr <= '0;
      mem_b_req <= 1'b0;
      mem_b_we <= 1'b0;
      mem_b_addr <= '0;
      issue_group_a <= '0;
      issue_group_b <= '0;
      issue_stream_a <= '0;
      issue_stream_b <= '0;
      prefer_a <= 1'b1;
    end else if (start) begin
      issue_group_a <= '0;
      issue_group_b <= '0;
      issue_stream_a <= '0;
      issue_stream_b <= '0;
    end else begin
      if (free_a) begin
        if (write_to_a) begin
          mem_a_req <= 1'b1;
          mem_a_we <= 1'b1;
          mem_a_addr <= write_address;
        end else if (read_ok_a) begin
          mem_a_req <= 1'b1;
          mem_a_we <= 1'b0;
          mem_a_addr <= stream_base(base_a, issue_stream_a) + 11'(issue_group_a);
          issue_stream_a <= (issue_stream_a == last_stream) ? 2'd0 : issue_stream_a + 2'd1;
          if (issue_stream_a == last_stream) begin
            issue_group_a <= issue_group_a + 7'd1;
          end
        end else begin
          mem_a_req <= 1'b0;
          mem_a_we <= 1'b0;
        end
      end

      if (free_b) begin
        if (write_to_b) begin
          mem_b_req <= 1'b1;
          mem_b_we <= 1'b1;
          mem_b_addr <= write_address;
        end else if (read_ok_b) begin
          mem_b_req <= 1'b1;
          mem_b_we <= 1'b0;
          mem_b_addr <= stream_base(base_b, issue_stream_b) + 11'(issue_group_b);
          issue_stream_b <= (issue_stream_b == last_stream) ? 2'd0 : issue_stream_b + 2'd1;
          if (issue_stream_b == last_stream) begin
            issue_group_b <= issue_group_b + 7'd1;
          end
        end else begin
          mem_b_req <= 1'b0;
          mem_b_we <= 1'b0;
        end
      end

      if (write_to_a || write_to_b) begin
        prefer_a <= !write_to_a;
      end
    end
  end

  // READ DATA
  // Each port reads its streams in a fixed order, so a count of arrivals names the buffer.
  // Read data counts only when its grant is in the return pipe, so that reads granted before
  // an abort cannot enter the next job.
  logic [XBAR_READ_LATENCY-1:0] returning_a;
  logic [XBAR_READ_LATENCY-1:0] returning_b;
  logic         arrival_a;
  logic         arrival_b;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      returning_a <= '0;
      returning_b <= '0;
    end else begin
      returning_a <= {returning_a[XBAR_READ_LATENCY-2:0], mem_a_req && !mem_a_we && mem_a_gnt};
      returning_b <= {returning_b[XBAR_READ_LATENCY-2:0], mem_b_req && !mem_b_we && mem_b_gnt};
    end
  end

  assign arrival_a = mem_a_rvalid && returning_a[XBAR_READ_LATENCY-1];
  assign arrival_b = mem_b_rvalid && returning_b[XBAR_READ_LATENCY-1];
  logic [255:0] buffer_a [BUFFERS][3];      // [group modulo BUFFERS][received, near, far]
  logic [255:0] buffer_b [BUFFERS][3];
  logic [1:0]   arrival_stream_a;
  logic [1:0]   arrival_stream_b;
  logic [BUFFERS-1:0] arrival_select_a;    // one-hot
  logic [BUFFERS-1:0] arrival_select_b;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      arrival_stream_a <= '0;
      arrival_stream_b <= '0;
      arrival_select_a <= BUFFERS'(1);
      arrival_select_b <= BUFFERS'(1);
      filled_a <= '0;
      filled_b <= '0;
    end else if (running) begin
      if (arrival_a) begin
        arrival_stream_a <= (arrival_stream_a == last_stream) ? 2'd0 : arrival_stream_a + 2'd1;
        if (arrival_stream_a == last_stream) begin
          arrival_select_a <= {arrival_select_a[BUFFERS-2:0], arrival_select_a[BUFFERS-1]};
          filled_a <= filled_a | arrival_select_a;
        end
      end
      if (arrival_b) begin
        arrival_stream_b <= (arrival_stream_b == last_stream) ? 2'd0 : arrival_stream_b + 2'd1;
        if (arrival_stream_b == last_stream) begin
          arrival_select_b <= {arrival_select_b[BUFFERS-2:0], arrival_select_b[BUFFERS-1]};
          filled_b <= filled_b | arrival_select_b;
        end
      end
      if (take && group_done) begin
        filled_a <= (filled_a | ((arrival_a && arrival_stream_a == last_stream) ? arrival_select_a : '0))
                  & ~buffer_select;
        filled_b <= (filled_b | ((arrival_b && arrival_stream_b == last_stream) ? arrival_select_b : '0))
                  & ~buffer_select;
      end
    end
  end

  // Buffered words have no reset, since a group is read only once its filled flags are set.
  always_ff @(posedge clk) begin
    if (running) begin
      for (int g = 0; g < BUFFERS; g++) begin
        for (int k = 0; k < 3; k++) begin
          if (arrival_a && arrival_select_a[g] && arrival_stream_a == 2'(k)) begin
            buffer_a[g][k] <= mem_a_rdata;
          end
          if (arrival_b && arrival_select_b[g] && arrival_stream_b == 2'(k)) begin
            buffer_b[g][k] <= mem_b_rdata;
          end
        end
      end
    end
  end

  // LANES
  logic [31:0] combined [LANES];
  logic [15:0] channel_gain [LANES];
  logic        symbol0;
  logic [3:0]  held_shift;
  logic [15:0] factor_ant0;
  logic [15:0] factor_ant1;

  // Factors and shift are registered here, so that the multipliers start from local flops.
  // 10923 is the farther DMRS symbol's interpolation weight, 1/3 in Q1.15.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol0 <= 1'b0;
      held_shift <= '0;
      factor_ant0 <= '0;
      factor_ant1 <= '0;
    end else if (start) begin
      symbol0 <= (symbol == 4'd0);
      held_shift <= mrc_shift;
      factor_ant0 <= (symbol == 4'd0) ? gain_ant0 : 16'd10923;
      factor_ant1 <= (symbol == 4'd0) ? gain_ant1 : 16'd10923;
    end
  end

  // The head load comes with the first group, which is always in buffer 0.
  logic [127:0] received_word;

  assign received_word = buffer_a[0][0][127:0];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0]              index;
    logic [BUFFERS-1:0][7:0] pick;          // one-hot buffer and slot of the lane's sample
    logic [31:0]             lane_a [3];
    logic [31:0]             lane_b [3];

    // With two lanes every chunk starts on an even slot.
    if (LANES == 2) begin : g_even
      assign index = {slot[2:1], 1'(l)};
    end else begin : g_any
      assign index = 3'(slot + 4'(l));
    end

    // One AND-OR over every buffer and slot, so that no whole word is selected first.
    always_comb begin
      for (int g = 0; g < BUFFERS; g++) begin
        for (int j = 0; j < 8; j++) begin
          pick[g][j] = buffer_select[g] && (index == 3'(j));
        end
      end
      for (int k = 0; k < 3; k++) begin
        lane_a[k] = '0;
        lane_b[k] = '0;
        for (int g = 0; g < BUFFERS; g++) begin
          for (int j = 0; j < 8; j++) begin
            lane_a[k] = lane_a[k] | ({32{pick[g][j]}} & buffer_a[g][k][32*j +: 32]);
            lane_b[k] = lane_b[k] | ({32{pick[g][j]}} & buffer_b[g][k][32*j +: 32]);
          end
        end
      end
    end

    slrx_mrc_lane u_lane (
      .clk           (clk),
      .advance       (advance),
      .symbol0       (symbol0),
      .interpolated  (interpolated),
      .mrc_shift     (held_shift),
      .factor_ant0   (factor_ant0),
      .factor_ant1   (factor_ant1),
      .received_ant0 (lane_a[0]),
      .received_ant1 (lane_b[0]),
      .near_ant0     (lane_a[1]),
      .near_ant1     (lane_b[1]),
      .far_ant0      (lane_a[2]),
      .far_ant1      (lane_b[2]),
      .combined      (combined[l]),
      .channel_gain  (channel_gain[l])
    );
  end

  // CONSUMER AND STAGE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      consume_group <= '0;
      buffer_select <= BUFFERS'(1);
      slot <= '0;
      stage_valid <= '0;
      for (int s = 1; s <= STAGES; s++) begin
        stage_count[s] <= '0;
        stage_output_slot[s] <= '0;
        stage_word_done[s] <= 1'b0;
        stage_final[s] <= 1'b0;
      end
    end else if (start) begin
      consume_group <= '0;
      buffer_select <= BUFFERS'(1);
      slot <= {1'b0, first_subcarrier[2], 2'b00};
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid[1] <= take;
      stage_count[1] <= 2'(chunk);
      stage_output_slot[1] <= slot[2:0] ^ {split, 2'b00};
      stage_word_done[1] <= word_done;
      stage_final[1] <= final_chunk;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_count[s] <= stage_count[s-1];
        stage_output_slot[s] <= stage_output_slot[s-1];
        stage_word_done[s] <= stage_word_done[s-1];
        stage_final[s] <= stage_final[s-1];
      end
      if (take) begin
        if (group_done) begin
          consume_group <= consume_group + 7'd1;
          buffer_select <= {buffer_select[BUFFERS-2:0], buffer_select[BUFFERS-1]};
          slot <= '0;
        end else begin
          slot <= slot + chunk;
        end
      end
    end
  end

  // EDGE WORDS
  // The half of the first output word that the job does not own is loaded from the received
  // word at the first take. The other half of the last word comes from the last group's
  // buffer, which no read refills once the last group has been taken.
  logic               head_load;
  logic [BUFFERS-1:0] tail_select;          // one-hot buffer of the last group
  logic [127:0]       tail_word;

  assign head_load = take && !pscch && head_half && (consume_group == 7'd0) && (slot[2:0] == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_select <= '0;
    end else if (take && final_chunk) begin
      tail_select <= buffer_select;
    end
  end

  always_comb begin
    tail_word = '0;
    for (int g = 0; g < BUFFERS; g++) begin
      tail_word = tail_word | ({128{tail_select[g]}} & buffer_a[g][0][255:128]);
    end
  end

  // OUTPUT WORDS
  logic [255:0] assembly;
  logic [255:0] merged;
  logic         write_free;
  logic [6:0]   output_count;
  logic [31:0]  lane_gain_total;
  logic         output_take;

  assign output_take = advance && stage_valid[STAGES];

  // A word may enter the output register in the cycle that the crossbar grants the word
  // before it, so a write granted just in time does not stop the lanes.
  assign write_free = !write_full || write_granted;

  always_comb begin
    merged = assembly;
    lane_gain_total = '0;
    for (int l = 0; l < LANES; l++) begin
      if (l < int'(stage_count[STAGES])) begin
        // A compare per slot, since a variable part-select on the left reaches the
        // netlist as a negative shift that the bench simulator there takes as none.
        for (int s = 0; s < SAMPLES_PER_WORD; s++) begin
          if (int'(stage_output_slot[STAGES]) + l == s) begin
            merged[32*s +: 32] = combined[l];
          end
        end
        lane_gain_total = lane_gain_total + 32'(channel_gain[l]);
      end
    end
    if (!pscch && tail_half && stage_final[STAGES]) begin
      merged[255:128] = tail_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      assembly_full <= 1'b0;
      write_full <= 1'b0;
      write_waiting <= 1'b0;
      write_address <= '0;
      output_count <= '0;
    end else if (start) begin
      output_count <= '0;
    end else begin
      if (write_granted) begin
        write_full <= 1'b0;
      end
      if (write_to_a || write_to_b) begin
        write_waiting <= 1'b0;
      end

      if (assembly_full && write_free) begin
        write_address <= output_base + 11'(output_count);
        write_full <= 1'b1;
        write_waiting <= 1'b1;
        output_count <= output_count + 7'd1;
        assembly_full <= 1'b0;
      end else if (output_take) begin
        if (stage_word_done[STAGES] && write_free) begin
          write_address <= output_base + 11'(output_count);
          write_full <= 1'b1;
          write_waiting <= 1'b1;
          output_count <= output_count + 7'd1;
        end else begin
          assembly_full <= stage_word_done[STAGES];
        end
      end
    end
  end

  // Output words have no reset: every slot of a word is written before the word goes out.
  always_ff @(posedge clk) begin
    if (assembly_full && write_free) begin
      write_data <= assembly;
    end else if (head_load) begin
      assembly[127:0] <= received_word[127:0];
    end else if (output_take) begin
      if (stage_word_done[STAGES] && write_free) begin
        write_data <= merged;
      end else begin
        assembly <= merged;
      end
    end
  end

  // GAIN SUM
  // The sum is at most 576 x 65535, below 2^26, so it needs no saturation. It is kept
  // inverted, so that the inverting flop outputs drive the sequencer's registers straight.
  logic [31:0] gain_sum_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_sum_n <= '1;
    end else if (start) begin
      gain_sum_n <= '1;
    end else if (output_take) begin
      gain_sum_n <= ~(gain_sum + lane_gain_total);
    end
  end

  assign gain_sum = ~gain_sum_n;

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
      running <= 1'b0;
      finishing <= 1'b0;
      gain_valid <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      running <= 1'b1;
    end else if (finishing) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      gain_valid <= 1'b0;
    end else if (running && consume_group > last_group && stage_valid == '0
                 && !assembly_full && !write_full) begin
      running <= 1'b0;
      finishing <= 1'b1;
      gain_valid <= 1'b1;
    end
  end

endmodule
