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

  localparam int DEPTH = 8;                 // beats between the issue and the output register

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
  logic        running;
  logic        closing;
  logic [7:0]  quad_count;                  // four subcarriers of nine symbols each
  logic [1:0]  last_part;                   // Qm/2 - 1 beats for four resource elements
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
      quad_count <= '0;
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
      quad_count <= length[9:2];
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
  logic [15:0] inner [9];
  logic [15:0] outer [9];
  logic        scramble_ready;
  logic [8:0]  column_advance;
  logic [5:0]  column_bits [9];
  logic        setup_start;

  // Both start one cycle after the job, once the stride and the modulation are registered.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      setup_start <= 1'b0;
    end else begin
      setup_start <= start;
    end
  end

  slrx_demap_levels u_levels (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (setup_start),
    .stop       (abort),
    .length     (length),
    .modulation (held_modulation),
    .gain_sum   (gain_sum),
    .ready      (levels_ready),
    .inner      (inner),
    .outer      (outer)
  );

  slrx_demap_scramble u_scramble (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (setup_start),
    .stop        (abort),
    .c_init      (c_init),
    .stride      (stride),
    .modulation  (held_modulation),
    .advance     (column_advance),
    .ready       (scramble_ready),
    .column_bits (column_bits)
  );

  // READS
  // The nine words of a quad go to the load buffer, which holds only the half of each word
  // that belongs to the quad.
  logic [7:0]   read_quad;                  // quads whose reads have begun
  logic         load_busy;
  logic         load_full;
  logic [3:0]   issue_column;
  logic [3:0]   arrival_column;
  logic         load_half;
  logic [6:0]   load_word;
  logic [31:0]  load [9][4];                // [column][row]
  logic [7:0]   quad_position;
  logic         transfer;

  assign quad_position = first_subcarrier[9:2] + read_quad;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_req <= 1'b0;
      mem_addr <= '0;
      read_quad <= '0;
      load_busy <= 1'b0;
      load_full <= 1'b0;
      issue_column <= '0;
      arrival_column <= '0;
      load_half <= 1'b0;
      load_word <= '0;
    end else if (start) begin
      read_quad <= '0;
      load_busy <= 1'b0;
      load_full <= 1'b0;
    end else if (running) begin
      if ((!load_busy || transfer) && read_quad < quad_count) begin
        load_busy <= 1'b1;
        issue_column <= '0;
        arrival_column <= '0;
        load_half <= quad_position[0];
        load_word <= quad_position[7:1];
        read_quad <= read_quad + 8'd1;
      end

      if (!mem_req || mem_gnt) begin
        if (load_busy && issue_column < 4'd9) begin
          mem_req <= 1'b1;
          mem_addr <= column_word(issue_column) + 11'(load_word);
          issue_column <= issue_column + 4'd1;
        end else begin
          mem_req <= 1'b0;
        end
      end

      if (mem_rvalid) begin
        arrival_column <= arrival_column + 4'd1;
        if (arrival_column == 4'd8) begin
          load_full <= 1'b1;
        end
      end

      if (transfer) begin
        load_full <= 1'b0;
        if (read_quad == quad_count) begin
          load_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 9; c++) begin
        for (int r = 0; r < 4; r++) begin
          load[c][r] <= '0;
        end
      end
    end else if (running && mem_rvalid) begin
      for (int r = 0; r < 4; r++) begin
        load[arrival_column][r] <= mem_rdata[128*load_half + 32*r +: 32];
      end
    end
  end

  // QUEUE
  // Resource elements in output order, row by row of ten columns with the gap last. The
  // head four go to the LLR stage, and the queue moves on by four after their last beat.
  logic [31:0] queue [40];
  logic        queue_valid;
  logic [7:0]  queue_quad;                  // quads taken into the queue
  logic [3:0]  group;                       // four resource elements, 0 to 9 in a quad
  logic [1:0]  part;
  logic [3:0]  column_base;                 // column of the head element
  logic        first_pending;
  logic [3:0]  reserved;                    // beats issued and not yet in the output register
  logic        setup_ready;
  logic        issue;
  logic        group_done;
  logic        quad_done;
  logic [3:0]  element_column [4];

  assign setup_ready = levels_ready && scramble_ready;
  assign issue = running && setup_ready && queue_valid && (reserved < 4'(DEPTH));
  assign group_done = issue && (part == last_part);
  assign quad_done = group_done && (group == 4'd9);
  assign transfer = load_full && (!queue_valid || quad_done);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      element_column[p] = (column_base + 4'(p) >= 4'd10) ? column_base + 4'(p) - 4'd10
                                                          : column_base + 4'(p);
    end
    column_advance = '0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 9; c++) begin
        if (group_done && element_column[p] == 4'(c)) begin
          column_advance[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      queue_valid <= 1'b0;
      queue_quad <= '0;
      group <= '0;
      part <= '0;
      column_base <= '0;
      first_pending <= 1'b0;
    end else if (start) begin
      queue_valid <= 1'b0;
      queue_quad <= '0;
      group <= '0;
      part <= '0;
      column_base <= '0;
      first_pending <= 1'b1;
    end else if (running) begin
      if (issue) begin
        first_pending <= 1'b0;
        part <= (part == last_part) ? 2'd0 : part + 2'd1;
        if (group_done) begin
          group <= (group == 4'd9) ? 4'd0 : group + 4'd1;
          column_base <= (column_base >= 4'd6) ? column_base - 4'd6 : column_base + 4'd4;
        end
      end
      if (transfer) begin
        queue_valid <= 1'b1;
        queue_quad <= queue_quad + 8'd1;
      end else if (quad_done) begin
        queue_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 40; e++) begin
        queue[e] <= '0;
      end
    end else if (running) begin
      if (transfer) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 9; c++) begin
            queue[10*r + c] <= load[c][r];
          end
          queue[10*r + 9] <= '0;
        end
      end else if (group_done) begin
        for (int e = 0; e < 36; e++) begin
          queue[e] <= queue[e + 4];
        end
      end
    end
  end

  // LLR STAGES
  logic [31:0] element_sample [4];
  logic [15:0] element_inner [4];
  logic [15:0] element_outer [4];
  logic [3:0]  element_gap;
  logic [3:0]  element_column0;
  logic [5:0]  element_scramble [4];
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [47:0] beat_data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      element_sample[p] = queue[p];
      element_gap[p] = (element_column[p] == 4'd9);
      element_column0[p] = (element_column[p] == 4'd0);
      element_inner[p] = '0;
      element_outer[p] = '0;
      element_scramble[p] = '0;
      for (int c = 0; c < 9; c++) begin
        if (element_column[p] == 4'(c)) begin
          element_inner[p] = inner[c];
          element_outer[p] = outer[c];
          element_scramble[p] = column_bits[c];
        end
      end
    end
  end

  slrx_demap_llr u_llr (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (abort),
    .modulation     (held_modulation),
    .llr_shift      (held_llr_shift),
    .symbol0_weight (held_weight),
    .in_valid       (issue),
    .in_first       (first_pending),
    .in_last        (quad_done && queue_quad == quad_count),
    .in_part        (part),
    .in_sample      (element_sample),
    .in_inner       (element_inner),
    .in_outer       (element_outer),
    .in_gap         (element_gap),
    .in_column0     (element_column0),
    .in_scramble    (element_scramble),
    .out_valid      (beat_valid),
    .out_first      (beat_first),
    .out_last       (beat_last),
    .out_data       (beat_data)
  );

  // OUTPUT FIFO AND STREAM
  logic [49:0] fifo [DEPTH];                // {last, first, data}
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        output_free;
  logic        pop;
  logic        packet_open;                 // first beat presented, last beat not yet

  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign pop = running && output_free && (fifo_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        fifo[e] <= '0;
      end
    end else if (beat_valid) begin
      fifo[fifo_write] <= {beat_last, beat_first, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      reserved <= '0;
    end else begin
      if (beat_valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(beat_valid) - 4'(pop);
      reserved <= reserved + 4'(issue) - 4'(pop);
    end
  end

  // An abort lets a presented beat complete, then closes an open packet with one beat of
  // zero data, tlast and the abort flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      packet_open <= 1'b0;
      busy <= 1'b0;
      running <= 1'b0;
      closing <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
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
      end else if (pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= fifo[fifo_read][47:0];
        m_axis_tlast <= fifo[fifo_read][49];
        m_axis_tuser <= {held_modulation, held_candidate, 1'b0, fifo[fifo_read][48]};
        if (fifo[fifo_read][48]) begin
          packet_open <= 1'b1;
        end
        if (fifo[fifo_read][49]) begin
          packet_open <= 1'b0;
        end
      end else if (output_free) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

endmodule
