// Channel estimation jobs: PSCCH cyclic-shift test, PSCCH and PSSCH estimates over the DMRS.
module slrx_chest
  import slrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         start,
  output logic         busy,
  input  logic [1:0]   job,
  input  logic [9:0]   first_subcarrier,
  input  logic [9:0]   length,
  input  logic [3:0]   symbol,
  input  logic [1:0]   cyclic_shift,
  input  logic [15:0]  n_id,
  input  logic [3:0]   subframe_number,
  input  logic [3:0]   cfar_rank,
  input  logic [7:0]   cfar_scale,
  output logic         result_valid,
  output logic         result_pass,
  output logic [1:0]   result_shift,
  output logic         mem_req,
  output logic         mem_we,
  output logic [10:0]  mem_addr,
  output logic [255:0] mem_wdata,
  input  logic         mem_gnt,
  input  logic         mem_rvalid,
  input  logic [255:0] mem_rdata
);

  // The single port carries four accesses per word of both antennas, so two lanes an
  // antenna already fill it; a third lane would only wait.
  localparam int LANE_COUNT = (LANES > 2) ? 2 : LANES;
  localparam int GROUPS = SAMPLES_PER_WORD / LANE_COUNT;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int MULTIPLIERS = 2 * LANE_COUNT;
  localparam int SEQ_W = 9;
  localparam int TAG_STAGES = XBAR_READ_LATENCY;

  // Tokens enter at issue and reach antenna 0 six cycles later, with its reference from the
  // sine generator; antenna 1 follows two cycles behind, which spreads the four accesses
  // of a word pair over the four cycles of a word.
  localparam int CONSUME_0 = 6;
  localparam int CONSUME_1 = 8;
  localparam int REPLAY_CYCLES = 5;

  localparam logic [1:0] JOB_PSCCH_TEST = 2'd0;
  localparam logic [1:0] JOB_PSCCH_EST = 2'd1;
  localparam logic [1:0] JOB_PSSCH_EST = 2'd2;

  // JOB DECODE
  // The job's fields are decoded once at start and kept, so that no long path begins at
  // a port; the start cycle itself uses the entries.
  logic       test_entry;
  logic       both_entry;
  logic       known_entry;
  logic [1:0] last_row_entry;
  logic [9:0] end_entry;
  logic       test_job;
  logic       both_antennas;
  logic       pssch_job;
  logic [1:0] last_row;
  logic [6:0] first_word;
  logic [6:0] last_word;
  logic [9:0] end_subcarrier;

  assign test_entry = job == JOB_PSCCH_TEST;
  assign both_entry = job == JOB_PSCCH_EST || job == JOB_PSSCH_EST;
  assign known_entry = job != 2'd3;
  assign last_row_entry = (job == JOB_PSCCH_EST) ? 2'd0 : 2'd3;
  assign end_entry = first_subcarrier + length - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_job <= 1'b0;
      both_antennas <= 1'b0;
      pssch_job <= 1'b0;
      last_row <= '0;
      first_word <= '0;
      last_word <= '0;
      end_subcarrier <= '0;
    end else if (start) begin
      test_job <= test_entry;
      both_antennas <= both_entry;
      pssch_job <= job == JOB_PSSCH_EST;
      last_row <= last_row_entry;
      first_word <= first_subcarrier[9:3];
      last_word <= end_entry[9:3];
      end_subcarrier <= end_entry;
    end
  end

  // Word address of a row: the test walks symbols 2 and 5 of each antenna in turn.
  function automatic logic [10:0] row_address(input logic [1:0] row, input logic antenna);
    logic [3:0] row_symbol;
    logic [4:0] line;
    if (test_job) begin
      row_symbol = row[1] ? 4'd5 : 4'd2;
    end else if (!pssch_job) begin
      row_symbol = symbol;
    end else begin
      row_symbol = 4'(4'd2 + 4'd3 * {2'd0, row});
    end
    line = {row_symbol, test_job ? row[0] : antenna};
    return 11'(line * 7'd75);
  endfunction

  // STATE
  logic hold;
  logic replay;
  logic advance;
  logic [2:0] replay_count;

  assign advance = !hold;

  // READ POINTER AND TAGS
  logic [1:0]       read_row;
  logic [6:0]       read_word;
  logic             read_antenna;
  logic [SEQ_W-1:0] read_seq;
  logic             read_done;
  logic             read_eligible;
  logic             read_target_full;
  logic             read_landed;              // a word that came back before a rewind
  logic             rewind;

  logic [TAG_STAGES-1:0]            tag_valid;
  logic [TAG_STAGES-1:0]            tag_antenna;
  logic [TAG_STAGES-1:0][SEQ_W-1:0] tag_seq;
  logic                             port_antenna;
  logic [SEQ_W-1:0]                 port_seq;
  logic                             landing;
  logic                             landing_antenna;
  logic [SEQ_W-1:0]                 landing_seq;

  assign landing = mem_rvalid && tag_valid[TAG_STAGES-1];
  assign landing_antenna = tag_antenna[TAG_STAGES-1];
  assign landing_seq = tag_seq[TAG_STAGES-1];

  // ISSUE
  logic [1:0]          issue_row;
  logic [6:0]          issue_word;
  logic [GROUP_W-1:0]  issue_group;
  logic [SEQ_W-1:0]    issue_seq;
  logic [SEQ_W-1:0]    issue_seq_delayed;
  logic                issue_done;
  logic                word_read;
  logic [GROUP_W-1:0]  issue_phase;
  logic                wait_transform;
  logic                generator_ready;
  logic                issue_go;
  logic                issue_owned;
  logic                issue_word_end;
  logic                issue_row_end;
  logic [9:0]          issue_subcarrier;
  logic [SEQ_W-1:0]    issue_seq_next;
  logic                load_row;
  logic                load_first_row;

  assign issue_subcarrier = {issue_word, 3'd0} + 10'(issue_group * LANE_COUNT);
  assign issue_owned = issue_subcarrier >= first_subcarrier && issue_subcarrier <= end_subcarrier;
  assign issue_word_end = issue_group == GROUP_W'(GROUPS - 1);
  assign issue_row_end = issue_word_end && issue_word == last_word;
  // A word's first group waits until the word's antenna-0 read has gone out, so the read
  // always leads its tokens by the pipeline depth. Words also start only on a frame of
  // GROUPS cycles: reads then fall on two phases of the frame and write-backs on the other
  // two, and a gap between words never moves one onto the other.
  assign word_read = read_done || read_seq > issue_seq || (read_seq == issue_seq && read_antenna);
  assign issue_go = busy && advance && !issue_done && generator_ready && !wait_transform
                    && (issue_group != '0 || (issue_phase == '0 && word_read));
  assign issue_seq_next = issue_seq + SEQ_W'(issue_go && issue_word_end);
  assign load_row = load_first_row || (issue_go && issue_row_end && issue_row != last_row);

  // TOKENS
  logic [CONSUME_1:1] token_valid;
  logic [CONSUME_1:1] token_owned;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      token_valid <= '0;
      token_owned <= '0;
    end else if (advance) begin
      token_valid <= {token_valid[CONSUME_1-1:1], issue_go};
      token_owned <= {token_owned[CONSUME_1-1:1], issue_owned};
    end
  end

  // INPUT WORDS
  logic [1:0][255:0]        in_word;
  logic [1:0]               in_full;
  logic [1:0]               in_full_next;
  logic [1:0]               in_free_now;
  logic [1:0]               accept;
  logic [1:0][SEQ_W-1:0]    expect_seq;
  logic [1:0][1:0]          expect_row;
  logic [1:0][6:0]          expect_word;

  assign read_target_full = in_full[read_antenna];
  assign read_landed = read_seq < expect_seq[read_antenna];
  assign read_eligible = busy && !read_done && !read_landed
                         && (read_antenna ? read_seq <= issue_seq_delayed : read_seq <= issue_seq_next)
                         && (!hold || !read_target_full);

  // CONSUME STAGES
  logic [1:0]                consume;
  logic [1:0]                consume_owned;
  logic [1:0]                consume_last;
  logic [1:0][GROUP_W-1:0]   consume_group;
  logic [1:0][6:0]           consume_word;
  logic [1:0][1:0]           consume_row;

  assign consume[0] = advance && token_valid[CONSUME_0];
  assign consume[1] = advance && token_valid[CONSUME_1] && both_antennas;
  assign consume_owned[0] = token_owned[CONSUME_0];
  assign consume_owned[1] = token_owned[CONSUME_1];
  for (genvar a = 0; a < 2; a++) begin : g_consume_end
    assign consume_last[a] = consume[a] && consume_group[a] == GROUP_W'(GROUPS - 1);
    assign in_free_now[a] = consume_last[a];
  end

  // GROUPS IN THE LANES
  // A lane registers its operands, the product and the rounded estimate; a group lands in
  // its output word as it leaves the last of these.
  localparam int LANE_DEPTH = 3;

  logic [LANE_DEPTH-1:0][1:0]              flight_valid;
  logic [LANE_DEPTH-1:0][1:0]              flight_last;
  logic [LANE_DEPTH-1:0][1:0][GROUP_W-1:0] flight_group;
  logic [LANE_DEPTH-1:0][1:0][10:0]        flight_address;
  logic [LANE_DEPTH-1:0]                   flight_owned;     // antenna 0, for the delay profile
  logic [1:0]                              land_valid;
  logic [1:0]                              land_last;
  logic [1:0][GROUP_W-1:0]                 land_group;
  logic [1:0][10:0]                        land_address;

  assign land_valid = flight_valid[LANE_DEPTH-1];
  assign land_last = flight_last[LANE_DEPTH-1];
  assign land_group = flight_group[LANE_DEPTH-1];
  assign land_address = flight_address[LANE_DEPTH-1];

  // OUTPUT WORDS
  logic [1:0][255:0] out_word;
  logic [1:0]        out_full;
  logic [1:0]        out_full_next;
  logic [1:0][10:0]  out_address;

  // GENERATOR
  logic [LANE_COUNT-1:0][15:0] reference_cos;
  logic [LANE_COUNT-1:0][15:0] reference_sin;
  logic [LANE_COUNT-1:0][15:0] delayed_cos [2];
  logic [LANE_COUNT-1:0][15:0] delayed_sin [2];

  slrx_dmrs_gen #(
    .LANE_COUNT (LANE_COUNT)
  ) u_dmrs_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .start           (start),
    .pssch           (job == JOB_PSSCH_EST),
    .cyclic_shift    (test_entry ? 2'd0 : cyclic_shift),
    .length          (length),
    .n_id            (n_id),
    .subframe_number (subframe_number),
    .load_row        (load_row),
    .row_ready       (generator_ready),
    .advance         (advance),
    .issue           (issue_go && issue_owned),
    .replay          (replay),
    .reference_cos   (reference_cos),
    .reference_sin   (reference_sin)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_cos[0] <= '0;
      delayed_sin[0] <= '0;
      delayed_cos[1] <= '0;
      delayed_sin[1] <= '0;
    end else if (advance) begin
      delayed_cos[0] <= reference_cos;
      delayed_sin[0] <= reference_sin;
      delayed_cos[1] <= delayed_cos[0];
      delayed_sin[1] <= delayed_sin[0];
    end
  end

  // LANES
  // Set a works on antenna a; the test streams every row through set 0, and its delay
  // profile uses all lanes.
  logic                                  profile_active;
  logic [MULTIPLIERS-1:0][31:0]          profile_sample;
  logic [MULTIPLIERS-1:0][16:0]          profile_cos;
  logic [MULTIPLIERS-1:0][16:0]          profile_sin;
  logic [MULTIPLIERS-1:0][31:0]          lane_sample;
  logic [MULTIPLIERS-1:0][16:0]          lane_cos;
  logic [MULTIPLIERS-1:0][16:0]          lane_sin;
  logic [MULTIPLIERS-1:0][32:0]          product_real;
  logic [MULTIPLIERS-1:0][32:0]          product_imag;
  logic [1:0][LANE_COUNT-1:0][31:0]      estimate;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int i = 0; i < LANE_COUNT; i++) begin
        int index;
        index = a * LANE_COUNT + i;
        if (profile_active) begin
          lane_sample[index] = profile_sample[index];
          lane_cos[index] = profile_cos[index];
          lane_sin[index] = profile_sin[index];
        end else begin
          lane_sample[index] = in_word[a][32 * (int'(consume_group[a]) * LANE_COUNT + i) +: 32];
          if (!consume_owned[a]) begin
            lane_cos[index] = 17'sd32768;
            lane_sin[index] = '0;
          end else if (a == 0) begin
            lane_cos[index] = 17'(signed'(reference_cos[i]));
            lane_sin[index] = 17'(signed'(reference_sin[i]));
          end else begin
            lane_cos[index] = 17'(signed'(delayed_cos[1][i]));
            lane_sin[index] = 17'(signed'(delayed_sin[1][i]));
          end
        end
      end
    end
  end

  logic [MULTIPLIERS-1:0][31:0]          lane_estimate;

  for (genvar index = 0; index < MULTIPLIERS; index++) begin : g_lane
    slrx_chest_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .advance       (advance),
      .sample        (lane_sample[index]),
      .reference_cos (lane_cos[index]),
      .reference_sin (lane_sin[index]),
      .product_real  (product_real[index]),
      .product_imag  (product_imag[index]),
      .estimate      (lane_estimate[index])
    );
  end

  assign estimate = lane_estimate;

  // DELAY PROFILE AND OS-CFAR
  logic profile_done;
  logic row_transformed;

  slrx_cfar #(
    .LANE_COUNT (LANE_COUNT)
  ) u_cfar (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .start           (start && test_entry),
    .cfar_rank       (cfar_rank),
    .cfar_scale      (cfar_scale),
    .advance         (advance),
    .stream_valid    (test_job && advance && land_valid[0] && flight_owned[LANE_DEPTH-1]),
    .stream_values   (estimate[0]),
    .row_transformed (row_transformed),
    .lanes_active    (profile_active),
    .lane_sample     (profile_sample),
    .lane_cos        (profile_cos),
    .lane_sin        (profile_sin),
    .product_real    (product_real),
    .product_imag    (product_imag),
    .done            (profile_done),
    .result_valid    (result_valid),
    .result_pass     (result_pass),
    .result_shift    (result_shift)
  );

  // PORT SELECTION
  // Copies come first: a word that lands complete goes out at once with its last group,
  // a word left waiting goes next, and reads take the remaining cycles.
  logic       port_free;
  logic [1:0] merge_ready;
  logic [1:0] take_merge;
  logic [1:0] take_plain;
  logic       take_read;

  assign port_free = !mem_req || mem_gnt;
  for (genvar a = 0; a < 2; a++) begin : g_merge
    assign merge_ready[a] = advance && land_valid[a] && land_last[a] && both_antennas;
  end
  assign take_merge[0] = port_free && merge_ready[0];
  assign take_merge[1] = port_free && merge_ready[1] && !merge_ready[0];
  assign take_plain[0] = port_free && merge_ready == 2'b00 && out_full[0];
  assign take_plain[1] = port_free && merge_ready == 2'b00 && !out_full[0] && out_full[1];
  assign take_read = port_free && merge_ready == 2'b00 && out_full == 2'b00 && read_eligible;

  function automatic logic [255:0] merged(input logic [255:0] word,
                                          input logic [LANE_COUNT-1:0][31:0] last_group);
    logic [255:0] result;
    result = word;
    for (int i = 0; i < LANE_COUNT; i++) begin
      result[32 * ((GROUPS - 1) * LANE_COUNT + i) +: 32] = last_group[i];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
      port_antenna <= 1'b0;
      port_seq <= '0;
    end else if (port_free) begin
      mem_req <= take_merge != 2'b00 || take_plain != 2'b00 || take_read;
      if (take_merge[0] || take_merge[1]) begin
        mem_we <= 1'b1;
        mem_addr <= land_address[take_merge[1]];
        mem_wdata <= merged(out_word[take_merge[1]], estimate[take_merge[1]]);
      end else if (take_plain[0] || take_plain[1]) begin
        mem_we <= 1'b1;
        mem_addr <= out_address[take_plain[1]];
        mem_wdata <= out_word[take_plain[1]];
      end else if (take_read) begin
        mem_we <= 1'b0;
        mem_addr <= row_address(read_row, read_antenna) + 11'(read_word);
        port_antenna <= read_antenna;
        port_seq <= read_seq;
      end
    end
  end

  // READ POINTER
  // A read may land only in a free input word, so a landing that finds its word still in
  // use is dropped and the pointer goes back to the earliest word still expected. Words
  // that landed after all are passed over without a read.
  logic earliest_antenna;

  assign earliest_antenna = both_antennas && expect_seq[1] < expect_seq[0];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_row <= '0;
      read_word <= '0;
      read_antenna <= 1'b0;
      read_seq <= '0;
      read_done <= 1'b1;
    end else if (start) begin
      read_row <= '0;
      read_word <= first_subcarrier[9:3];
      read_antenna <= 1'b0;
      read_seq <= '0;
      read_done <= !known_entry;
    end else if (rewind) begin
      read_row <= expect_row[earliest_antenna];
      read_word <= expect_word[earliest_antenna];
      read_antenna <= earliest_antenna;
      read_seq <= expect_seq[earliest_antenna];
      read_done <= 1'b0;
    end else if (take_read || (busy && !read_done && read_landed)) begin
      if (both_antennas && !read_antenna) begin
        read_antenna <= 1'b1;
      end else begin
        read_antenna <= 1'b0;
        read_seq <= read_seq + SEQ_W'(1);
        if (read_word == last_word) begin
          read_word <= first_word;
          read_row <= read_row + 2'd1;
          read_done <= read_row == last_row;
        end else begin
          read_word <= read_word + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      tag_valid <= '0;
      tag_antenna <= '0;
      tag_seq <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], mem_req && mem_gnt && !mem_we};
      tag_antenna <= {tag_antenna[TAG_STAGES-2:0], port_antenna};
      tag_seq <= {tag_seq[TAG_STAGES-2:0], port_seq};
    end
  end

  // LANDINGS
  always_comb begin
    rewind = 1'b0;
    for (int a = 0; a < 2; a++) begin
      accept[a] = landing && landing_antenna == 1'(a) && landing_seq == expect_seq[a]
                  && (!in_full[a] || in_free_now[a]);
      in_full_next[a] = accept[a] || (in_full[a] && !in_free_now[a]);
      if (landing && landing_antenna == 1'(a) && !accept[a] && landing_seq >= expect_seq[a]) begin
        rewind = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      in_full <= '0;
      expect_seq <= '0;
      expect_row <= '0;
      expect_word <= '0;
    end else if (start) begin
      in_full <= '0;
      expect_seq <= '0;
      expect_row <= '0;
      expect_word <= {2{first_subcarrier[9:3]}};
    end else begin
      in_full <= in_full_next;
      for (int a = 0; a < 2; a++) begin
        if (accept[a]) begin
          expect_seq[a] <= expect_seq[a] + SEQ_W'(1);
          if (expect_word[a] == last_word) begin
            expect_word[a] <= first_word;
            expect_row[a] <= expect_row[a] + 2'd1;
          end else begin
            expect_word[a] <= expect_word[a] + 7'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_word <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (accept[a]) begin
          in_word[a] <= mem_rdata;
        end
      end
    end
  end

  // ISSUE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      issue_row <= '0;
      issue_word <= '0;
      issue_group <= '0;
      issue_seq <= '0;
      issue_seq_delayed <= '0;
      issue_done <= 1'b1;
      wait_transform <= 1'b0;
      load_first_row <= 1'b0;
      issue_phase <= '0;
    end else if (start) begin
      issue_row <= '0;
      issue_word <= first_subcarrier[9:3];
      issue_group <= '0;
      issue_seq <= '0;
      issue_seq_delayed <= '0;
      issue_done <= !known_entry;
      wait_transform <= 1'b0;
      load_first_row <= known_entry;
      issue_phase <= '0;
    end else begin
      load_first_row <= 1'b0;
      if (advance) begin
        issue_phase <= issue_phase + GROUP_W'(1);
      end
      issue_seq <= issue_seq_next;
      issue_seq_delayed <= issue_seq;
      if (row_transformed) begin
        wait_transform <= 1'b0;
      end
      if (issue_go) begin
        if (issue_word_end) begin
          issue_group <= '0;
          if (issue_row_end) begin
            issue_word <= first_word;
            issue_row <= issue_row + 2'd1;
            issue_done <= issue_row == last_row;
            wait_transform <= test_job;
          end else begin
            issue_word <= issue_word + 7'd1;
          end
        end else begin
          issue_group <= issue_group + GROUP_W'(1);
        end
      end
    end
  end

  // CONSUME COUNTERS AND LANE STAGES
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      consume_group <= '0;
      consume_word <= '0;
      consume_row <= '0;
      flight_valid <= '0;
      flight_last <= '0;
      flight_group <= '0;
      flight_address <= '0;
      flight_owned <= '0;
    end else if (start) begin
      consume_group <= '0;
      consume_word <= {2{first_subcarrier[9:3]}};
      consume_row <= '0;
      flight_valid <= '0;
    end else if (advance) begin
      flight_valid[LANE_DEPTH-1:1] <= flight_valid[LANE_DEPTH-2:0];
      flight_last[LANE_DEPTH-1:1] <= flight_last[LANE_DEPTH-2:0];
      flight_group[LANE_DEPTH-1:1] <= flight_group[LANE_DEPTH-2:0];
      flight_address[LANE_DEPTH-1:1] <= flight_address[LANE_DEPTH-2:0];
      flight_owned[LANE_DEPTH-1:1] <= flight_owned[LANE_DEPTH-2:0];
      flight_owned[0] <= consume_owned[0];
      for (int a = 0; a < 2; a++) begin
        flight_valid[0][a] <= consume[a];
        flight_last[0][a] <= consume_last[a];
        flight_group[0][a] <= consume_group[a];
        flight_address[0][a] <= row_address(consume_row[a], 1'(a)) + 11'(consume_word[a]);
        if (consume[a]) begin
          if (consume_last[a]) begin
            consume_group[a] <= '0;
            if (consume_word[a] == last_word) begin
              consume_word[a] <= first_word;
              consume_row[a] <= consume_row[a] + 2'd1;
            end else begin
              consume_word[a] <= consume_word[a] + 7'd1;
            end
          end else begin
            consume_group[a] <= consume_group[a] + GROUP_W'(1);
          end
        end
      end
    end
  end

  // OUTPUT WORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_word <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (advance && land_valid[a] && both_antennas) begin
          for (int i = 0; i < LANE_COUNT; i++) begin
            out_word[a][32 * (int'(land_group[a]) * LANE_COUNT + i) +: 32] <= estimate[a][i];
          end
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      out_full_next[a] = (out_full[a] && !take_plain[a]) || (merge_ready[a] && !take_merge[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      out_full <= '0;
      out_address <= '0;
    end else begin
      out_full <= out_full_next;
      for (int a = 0; a < 2; a++) begin
        if (merge_ready[a]) begin
          out_address[a] <= land_address[a];
        end
      end
    end
  end

  // HOLD AND REPLAY
  // Everything from issue to the output words stops together when the next cycle would
  // consume a word that has not landed, or land a group on a word not yet written out.
  // The stop is decided a cycle ahead from registered state, so it never waits on a grant.
  logic [1:0] token_next;
  logic [1:0] landing_next;
  logic       stop;

  assign token_next[0] = advance ? token_valid[CONSUME_0 - 1] : token_valid[CONSUME_0];
  assign token_next[1] = both_antennas && (advance ? token_valid[CONSUME_1 - 1] : token_valid[CONSUME_1]);
  assign landing_next[0] = advance ? flight_valid[LANE_DEPTH-2][0] : land_valid[0];
  assign landing_next[1] = advance ? flight_valid[LANE_DEPTH-2][1] : land_valid[1];
  assign stop = (token_next[0] && !in_full_next[0]) || (token_next[1] && !in_full_next[1])
                || (both_antennas && landing_next[0] && out_full_next[0])
                || (both_antennas && landing_next[1] && out_full_next[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      hold <= 1'b0;
      replay <= 1'b0;
      replay_count <= '0;
    end else if (stop) begin
      hold <= 1'b1;
      replay <= 1'b0;
      replay_count <= 3'(REPLAY_CYCLES);
    end else if (hold && replay_count != 3'd0) begin
      replay <= 1'b1;
      replay_count <= replay_count - 3'd1;
    end else begin
      hold <= 1'b0;
      replay <= 1'b0;
    end
  end

  // BUSY
  logic finished;
  logic profile_finished;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      profile_finished <= 1'b0;
    end else if (profile_done) begin
      profile_finished <= 1'b1;
    end
  end

  assign finished = issue_done && token_valid == '0 && flight_valid == '0 && out_full == 2'b00
                    && !mem_req && tag_valid == '0 && (!test_job || profile_finished);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && finished) begin
      busy <= 1'b0;
    end
  end

endmodule
