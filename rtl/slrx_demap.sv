// Demapper: max-log LLRs of one PSSCH, descrambled and deinterleaved, on a 48-bit stream.
module slrx_demap
  import slrx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          abort,
  input  logic          start,
  output logic          busy,
  input  logic [9:0]    first_subcarrier,
  input  logic [9:0]    length,
  input  logic [1:0]    modulation,
  input  logic [15:0]   n_id,
  input  logic [3:0]    subframe_number,
  input  logic [3:0]    candidate,
  input  logic [3:0]    llr_shift,
  input  logic [3:0]    symbol0_weight,
  input  logic [31:0]   gain_sum [0:8],
  output logic [47:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  output logic [7:0]    m_axis_tuser,
  output logic          mem_req,
  output logic          mem_we,
  output logic [10:0]   mem_addr,
  output logic [255:0]  mem_wdata,
  input  logic          mem_gnt,
  input  logic          mem_rvalid,
  input  logic [255:0]  mem_rdata
);

  // Antenna-0 word 0 of the data symbols 0, 1, 3, 4, 6, 7, 9, 10 and 12
  function automatic logic [10:0] column_word(input logic [3:0] column);
    case (column)
      4'd1: return 11'd150;
      4'd2: return 11'd450;
      4'd3: return 11'd600;
      4'd4: return 11'd900;
      4'd5: return 11'd1050;
      4'd6: return 11'd1350;
      4'd7: return 11'd1500;
      4'd8: return 11'd1800;
      default: return 11'd0;
    endcase
  endfunction

  assign mem_we = 1'b0;
  assign mem_wdata = '0;

  // JOB
  // A read takes two rows of its column (four for QPSK), and a unit is the rows of one read
  // in every column.
  logic        running;
  logic        closing;
  logic        quadrature;                  // QPSK: units of four rows
  logic        wide;                        // 64QAM: twelve LLRs a read
  logic [8:0]  last_unit;
  logic [3:0]  last_group;                  // groups of four resource elements in a unit
  logic [1:0]  last_part;                   // Qm/2 - 1 beats a group
  logic [11:0] stride;                      // M Qm
  logic [30:0] c_init;
  logic [1:0]  held_modulation;
  logic [3:0]  held_candidate;
  logic [3:0]  held_llr_shift;
  logic [3:0]  held_weight;

  assign c_init = {1'b0, n_id, 1'b0, subframe_number, 9'd510};

  // Job values that reach deep logic are registered, so that their paths start at local flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrature <= 1'b0;
      wide <= 1'b0;
      last_unit <= '0;
      last_group <= '0;
      last_part <= '0;
      stride <= '0;
      held_modulation <= '0;
      held_candidate <= '0;
      held_llr_shift <= '0;
      held_weight <= '0;
    end else if (start) begin
      held_modulation <= modulation;
      held_candidate <= candidate;
      held_llr_shift <= llr_shift;
      held_weight <= symbol0_weight;
      quadrature <= (modulation == 2'd0);
      wide <= (modulation == 2'd2);
      last_unit <= (modulation == 2'd0) ? 9'(length[9:2]) - 9'd1 : length[9:1] - 9'd1;
      last_group <= (modulation == 2'd0) ? 4'd9 : 4'd4;
      last_part <= (modulation == 2'd2) ? 2'd2 : (modulation == 2'd1) ? 2'd1 : 2'd0;
      case (modulation)
        2'd1: stride <= {length, 2'b00};
        2'd2: stride <= {length, 2'b00} + {1'b0, length, 1'b0};
        default: stride <= {1'b0, length, 1'b0};
      endcase
    end
  end

  // THRESHOLDS AND SCRAMBLING
  logic        levels_ready;
  logic        scramble_ready;
  logic        setup_ready;
  logic        setup_start;
  logic        arrival;
  logic [17:0] level;
  logic [11:0] window;

  // Both start one cycle after the job, once the stride and the modulation are registered.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      setup_start <= 1'b0;
    end else begin
      setup_start <= start;
    end
  end

  // Both ready flags still hold the last job's value in the cycle after a start.
  assign setup_ready = levels_ready && scramble_ready && !setup_start;

  slrx_demap_levels u_levels (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (setup_start),
    .stop       (abort),
    .length     (length),
    .modulation (held_modulation),
    .gain_sum   (gain_sum),
    .rotate     (arrival),
    .ready      (levels_ready),
    .level      (level)
  );

  slrx_demap_scramble u_scramble (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (setup_start),
    .stop       (abort),
    .c_init     (c_init),
    .stride     (stride),
    .wide       (wide),
    .rotate     (arrival),
    .ready      (scramble_ready),
    .window     (window)
  );

  // READS
  // Each unit reads its nine words in column order. A column's read may go out once the same
  // buffer's column of two units before has been sent.
  logic [8:0]  read_unit;
  logic [3:0]  read_column;
  logic [9:0]  read_position;               // first subcarrier of the unit
  logic        read_done;
  logic [8:0]  owned [2];                   // [buffer][column]: read requested, not yet sent
  logic        can_read;
  logic [8:0]  release_columns;
  logic        release_buffer;
  logic        release_now;

  assign can_read = running && setup_ready && !read_done && !owned[read_unit[0]][read_column];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_req <= 1'b0;
      mem_addr <= '0;
      read_unit <= '0;
      read_column <= '0;
      read_position <= '0;
      read_done <= 1'b0;
    end else if (start) begin
      read_unit <= '0;
      read_column <= '0;
      read_position <= first_subcarrier;
      read_done <= 1'b0;
    end else if (!mem_req || mem_gnt) begin
      if (can_read) begin
        mem_req <= 1'b1;
        mem_addr <= column_word(read_column) + 11'(read_position[9:3]);
        if (read_column == 4'd8) begin
          read_column <= '0;
          read_unit <= read_unit + 9'd1;
          read_position <= read_position + (quadrature ? 10'd4 : 10'd2);
          read_done <= (read_unit == last_unit);
        end else begin
          read_column <= read_column + 4'd1;
        end
      end else begin
        mem_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      owned[0] <= '0;
      owned[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 9; c++) begin
          if ((!mem_req || mem_gnt) && can_read && read_unit[0] == 1'(b) && read_column == 4'(c)) begin
            owned[b][c] <= 1'b1;
          end else if (release_now && release_buffer == 1'(b) && release_columns[c]) begin
            owned[b][c] <= 1'b0;
          end
        end
      end
    end
  end

  // ARRIVALS
  // Read data comes back in request order, so the column and the rows of each arrival follow
  // from a count. The thresholds and the scrambling registers of the column wait at the heads
  // of their rings.
  logic [8:0]  arrival_column;              // one-hot
  logic        arrival_buffer;
  logic [2:0]  arrival_offset;              // slot of the first row in the word
  logic [31:0] arrival_sample [4];

  // Read data counts only when its grant is in the return pipe, so that reads granted before
  // an abort cannot enter the next job.
  logic [XBAR_READ_LATENCY-1:0] returning;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      returning <= '0;
    end else begin
      returning <= {returning[XBAR_READ_LATENCY-2:0], mem_req && mem_gnt};
    end
  end

  assign arrival = running && mem_rvalid && returning[XBAR_READ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      arrival_column <= 9'd1;
      arrival_buffer <= 1'b0;
      arrival_offset <= '0;
    end else if (start) begin
      arrival_column <= 9'd1;
      arrival_buffer <= 1'b0;
      arrival_offset <= first_subcarrier[2:0];
    end else if (arrival) begin
      arrival_column <= {arrival_column[7:0], arrival_column[8]};
      if (arrival_column[8]) begin
        arrival_buffer <= !arrival_buffer;
        arrival_offset <= arrival_offset + (quadrature ? 3'd4 : 3'd2);
      end
    end
  end

  // The rows of one read never pass the end of its word.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      case (arrival_offset[2:1])
        2'd1: arrival_sample[r] = (r < 2) ? mem_rdata[32*(2 + r) +: 32] : '0;
        2'd2: arrival_sample[r] = mem_rdata[32*(4 + r) +: 32];
        2'd3: arrival_sample[r] = (r < 2) ? mem_rdata[32*(6 + r) +: 32] : '0;
        default: arrival_sample[r] = mem_rdata[32*r +: 32];
      endcase
    end
  end

  logic        stored_valid;
  logic        stored_buffer;
  logic [8:0]  stored_column;
  logic [35:0] stored_first;
  logic [35:0] stored_second;

  slrx_demap_llr u_llr (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (abort),
    .modulation     (held_modulation),
    .llr_shift      (held_llr_shift),
    .symbol0_weight (held_weight),
    .in_valid       (arrival),
    .in_buffer      (arrival_buffer),
    .in_column      (arrival_column),
    .in_sample      (arrival_sample),
    .in_level       (level),
    .in_window      (window),
    .out_valid      (stored_valid),
    .out_buffer     (stored_buffer),
    .out_column     (stored_column),
    .out_first      (stored_first),
    .out_second     (stored_second)
  );

  // LLR STORE
  // Column c keeps two units in [c][2b] and [c][2b + 1] for buffer b: one row in each, or for
  // QPSK rows 0 and 2 in the first and rows 1 and 3 in the second, twelve bits a row.
  // The store has no reset, since a column is read only once its filled flag is set.
  logic [35:0] store [9][4];
  logic [8:0]  filled [2];                  // [buffer][column]

  always_ff @(posedge clk) begin
    if (stored_valid) begin
      for (int c = 0; c < 9; c++) begin
        if (stored_column[c]) begin
          if (stored_buffer) begin
            store[c][2] <= stored_first;
            store[c][3] <= stored_second;
          end else begin
            store[c][0] <= stored_first;
            store[c][1] <= stored_second;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      filled[0] <= '0;
      filled[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 9; c++) begin
          if (stored_valid && stored_buffer == 1'(b) && stored_column[c]) begin
            filled[b][c] <= 1'b1;
          end else if (release_now && release_buffer == 1'(b) && release_columns[c]) begin
            filled[b][c] <= 1'b0;
          end
        end
      end
    end
  end

  // BEATS
  // A group is four resource elements in output order, row by row of ten columns with the
  // gap column last: element p of group g is row (4g + p) div 10, column (4g + p) mod 10.
  logic [8:0]  out_unit;
  logic [9:0]  group;                       // one-hot
  logic [1:0]  part;
  logic        out_buffer;
  logic        out_done;
  logic        first_pending;
  logic        skid_valid;
  logic        issue;
  logic        group_end;
  logic        group_ready;
  logic        beat_last;
  logic [35:0] element [4];
  logic [47:0] beat;

  assign out_buffer = out_unit[0];

  always_comb begin
    group_ready = 1'b1;
    release_columns = '0;
    for (int p = 0; p < 4; p++) begin
      element[p] = '0;
    end
    for (int g = 0; g < 10; g++) begin
      for (int p = 0; p < 4; p++) begin
        automatic int row = (4 * g + p) / 10;
        automatic int column = (4 * g + p) % 10;
        if (column < 9) begin
          logic [35:0] slot_value;
          slot_value = out_buffer ? store[column][2 + row % 2] : store[column][row % 2];
          if (row >= 2) begin
            slot_value = {24'd0, slot_value[23:12]};
          end
          if (group[g]) begin
            element[p] = element[p] | slot_value;
            group_ready = group_ready && filled[out_buffer][column];
          end
          if (group[g] && (quadrature ? (row == 3) : (row == 1))) begin
            release_columns[column] = 1'b1;
          end
        end
      end
    end

    case (held_modulation)
      2'd2: begin
        case (part)
          2'd1: beat = {element[2][23:0], element[1][35:12]};
          2'd2: beat = {element[3][35:0], element[2][35:24]};
          default: beat = {element[1][11:0], element[0][35:0]};
        endcase
      end
      2'd1: begin
        if (part[0]) begin
          beat = {element[3][23:0], element[2][23:0]};
        end else begin
          beat = {element[1][23:0], element[0][23:0]};
        end
      end
      default: beat = {element[3][11:0], element[2][11:0], element[1][11:0], element[0][11:0]};
    endcase
  end

  // A beat is issued only while the skid register is empty, so no path runs from tready into
  // the issue logic.
  assign issue = running && !out_done && group_ready && !skid_valid;
  assign group_end = issue && (part == last_part);
  assign beat_last = group_end && group[last_group] && (out_unit == last_unit);
  assign release_now = group_end;
  assign release_buffer = out_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      out_unit <= '0;
      group <= 10'd1;
      part <= '0;
      out_done <= 1'b0;
      first_pending <= 1'b0;
    end else if (start) begin
      out_unit <= '0;
      group <= 10'd1;
      part <= '0;
      out_done <= 1'b0;
      first_pending <= 1'b1;
    end else if (issue) begin
      first_pending <= 1'b0;
      part <= (part == last_part) ? 2'd0 : part + 2'd1;
      if (group_end) begin
        if (group[last_group]) begin
          group <= 10'd1;
          out_unit <= out_unit + 9'd1;
          out_done <= (out_unit == last_unit);
        end else begin
          group <= {group[8:0], 1'b0};
        end
      end
    end
  end

  // OUTPUT AND SKID REGISTERS
  // An abort lets a presented beat complete, then closes an open packet with one beat of
  // zero data, tlast and the abort flag.
  logic [49:0] skid;                        // {last, first, data}
  logic        output_free;
  logic        packet_open;                 // first beat presented, last beat not yet

  assign output_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (issue && !output_free) begin
      skid <= {beat_last, first_pending, beat};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      skid_valid <= 1'b0;
      packet_open <= 1'b0;
      busy <= 1'b0;
      running <= 1'b0;
      closing <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      skid_valid <= 1'b0;
      if (busy && (packet_open || m_axis_tvalid)) begin
        closing <= 1'b1;
      end else begin
        busy <= 1'b0;
      end
      if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end else if (start) begin
      busy <= 1'b1;
      running <= 1'b1;
      closing <= 1'b0;
      packet_open <= 1'b0;
    end else if (closing) begin
      if (output_free) begin
        if (packet_open) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tdata <= '0;
          m_axis_tlast <= 1'b1;
          m_axis_tuser <= {held_modulation, held_candidate, 1'b1, 1'b0};
          packet_open <= 1'b0;
        end else begin
          m_axis_tvalid <= 1'b0;
          busy <= 1'b0;
          closing <= 1'b0;
        end
      end
    end else if (running) begin
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
        m_axis_tvalid <= 1'b0;
        busy <= 1'b0;
        running <= 1'b0;
      end else if (output_free) begin
        if (skid_valid) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tdata <= skid[47:0];
          m_axis_tlast <= skid[49];
          m_axis_tuser <= {held_modulation, held_candidate, 1'b0, skid[48]};
          skid_valid <= 1'b0;
          packet_open <= !skid[49];
        end else if (issue) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tdata <= beat;
          m_axis_tlast <= beat_last;
          m_axis_tuser <= {held_modulation, held_candidate, 1'b0, first_pending};
          packet_open <= !beat_last;
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end else if (issue) begin
        skid_valid <= 1'b1;
      end
    end
  end

endmodule
