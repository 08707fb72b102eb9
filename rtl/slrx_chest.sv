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
  output logic [31:0]  result_energy,
  output logic         mem_req,
  output logic         mem_we,
  output logic [10:0]  mem_addr,
  output logic [255:0] mem_wdata,
  input  logic         mem_gnt,
  input  logic         mem_rvalid,
  input  logic [255:0] mem_rdata
);

  // Words are numbered modulo 16. Numbers in use lie within a few words of each other, so
  // order follows from the sign of a difference.
  localparam int SEQ_W = 4;
  localparam int TAG_STAGES = XBAR_READ_LATENCY;

  // Tokens enter at issue and reach lane 0 six cycles later, with its reference from the
  // sine generator. In an estimate job lane 1 follows two cycles behind, which spreads the
  // four accesses of a word pair over the first four cycles of its eight. A sample lands
  // in its output word three cycles after it enters a lane.
  localparam int CONSUME_0 = 6;
  localparam int CONSUME_1 = 8;
  localparam int LAND_0 = CONSUME_0 + 3;
  localparam int LAND_1 = CONSUME_1 + 3;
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
  logic       first_half;              // the allocation starts at slot 4 of its first word
  logic       last_half;               // and ends at slot 7 of its last word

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
    end else if (start) begin
      test_job <= test_entry;
      both_antennas <= both_entry;
      pssch_job <= job == JOB_PSSCH_EST;
      last_row <= last_row_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first_word <= first_subcarrier[9:3];
      last_word <= end_entry[9:3];
      first_half <= first_subcarrier[2];
      last_half <= end_entry[2];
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

  function automatic logic earlier(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return difference[SEQ_W-1];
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
  // An estimate job runs every slot of its words through the lanes, one slot a cycle. The
  // test runs only the candidate's 24 samples, two neighbouring slots a cycle, with the
  // same word in both input words.
  logic [1:0]          issue_row;
  logic [6:0]          issue_word;
  logic [2:0]          issue_group;           // slot, or pair of slots in a test
  logic                issue_word_start;
  logic [SEQ_W-1:0]    issue_seq;
  logic [SEQ_W-1:0]    issue_seq_delayed;
  logic                issue_done;
  logic                word_read;
  logic [2:0]          issue_phase;
  logic                wait_transform;
  logic                generator_ready;
  logic                issue_go;
  logic                issue_owned;
  logic                issue_word_end;
  logic                issue_row_end;
  logic [2:0]          issue_slot;
  logic [SEQ_W-1:0]    issue_seq_next;
  logic                load_row;
  logic                load_first_row;

  assign issue_slot = test_job ? {issue_group[1:0], 1'b0} : issue_group;
  // Both ends of an allocation are multiples of 4, so a slot is outside it only in the
  // first half of the first word or the second half of the last word.
  assign issue_owned = test_job
                       || !((issue_word == first_word && first_half && !issue_slot[2])
                            || (issue_word == last_word && !last_half && issue_slot[2]));
  assign issue_word_end = test_job ? issue_group[1:0] == 2'd3
                                     || (issue_word == last_word && issue_group[1:0] == {last_half, 1'b1})
                                   : issue_group == 3'd7;
  assign issue_row_end = issue_word_end && issue_word == last_word;
  // A word's first sample waits until the word's first read has gone out, so the read
  // always leads its tokens by the pipeline depth. In an estimate job words also start
  // only on a frame of eight cycles: reads then fall on two phases of the frame and
  // write-backs on two others, and a gap between words never moves one onto the other.
  assign word_read = read_done || earlier(issue_seq, read_seq) || (read_seq == issue_seq && read_antenna);
  assign issue_go = busy && advance && !issue_done && generator_ready && !wait_transform
                    && (!issue_word_start || ((test_job || issue_phase == '0) && word_read));
  assign issue_seq_next = issue_seq + SEQ_W'(issue_go && issue_word_end);
  assign load_row = load_first_row || (issue_go && issue_row_end && issue_row != last_row);

  // TOKENS
  logic [LAND_1:1]      token_valid;
  logic [LAND_1:1][2:0] token_slot;
  logic [LAND_1:1]      token_end;
  logic [CONSUME_0:1]   token_owned;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      token_valid <= '0;
    end else if (advance) begin
      token_valid <= {token_valid[LAND_1-1:1], issue_go};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      token_slot <= {token_slot[LAND_1-1:1], issue_slot};
      token_end <= {token_end[LAND_1-1:1], issue_word_end};
      token_owned <= {token_owned[CONSUME_0-1:1], issue_owned};
    end
  end

  // INPUT WORDS
  // A test loads each word into both input words; its flags live in those of lane 0.
  logic [1:0][255:0]        in_word;
  logic [1:0]               in_full;
  logic [1:0]               in_full_next;
  logic [1:0]               in_free_now;
  logic [1:0]               accept;
  logic [1:0][SEQ_W-1:0]    expect_seq;
  logic [1:0][1:0]          expect_row;
  logic [1:0][6:0]          expect_word;

  assign read_target_full = in_full[read_antenna];
  assign read_landed = earlier(read_seq, expect_seq[read_antenna]);
  assign read_eligible = busy && !read_done && !read_landed
                         && !earlier(read_antenna ? issue_seq_delayed : issue_seq_next, read_seq)
                         && (!hold || !read_target_full);

  // CONSUME STAGES
  logic [1:0]      consume;
  logic [1:0][2:0] consume_slot;

  assign consume[0] = advance && token_valid[CONSUME_0];
  assign consume[1] = advance && token_valid[CONSUME_1] && both_antennas;
  assign consume_slot[0] = token_slot[CONSUME_0];
  assign consume_slot[1] = test_job ? {token_slot[CONSUME_0][2:1], 1'b1} : token_slot[CONSUME_1];
  assign in_free_now[0] = consume[0] && token_end[CONSUME_0];
  assign in_free_now[1] = consume[1] && token_end[CONSUME_1];

  // OUTPUT WORDS AND LANDINGS
  logic [1:0][255:0] out_word;
  logic [1:0]        out_full;
  logic [1:0]        out_full_next;
  logic [1:0]        land_valid;
  logic [1:0]        land_end;
  logic [1:0][2:0]   land_slot;
  logic [1:0][1:0]   write_row;
  logic [1:0][6:0]   write_word;

  assign land_valid[0] = both_antennas && token_valid[LAND_0];
  assign land_valid[1] = both_antennas && token_valid[LAND_1];
  assign land_end[0] = token_end[LAND_0];
  assign land_end[1] = token_end[LAND_1];
  assign land_slot[0] = token_slot[LAND_0];
  assign land_slot[1] = token_slot[LAND_1];

  // GENERATOR
  logic [15:0] reference_cos;
  logic [15:0] reference_sin;
  logic [15:0] pair_cos;
  logic [15:0] pair_sin;

  slrx_dmrs_gen u_dmrs_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .start           (start),
    .pssch           (job == JOB_PSSCH_EST),
    .pairs           (test_entry),
    .cyclic_shift    (cyclic_shift),
    .length          (length),
    .n_id            (n_id),
    .subframe_number (subframe_number),
    .load_row        (load_row),
    .row_ready       (generator_ready),
    .advance         (advance),
    .issue           (issue_go && issue_owned),
    .replay          (replay),
    .reference_cos   (reference_cos),
    .reference_sin   (reference_sin),
    .pair_cos        (pair_cos),
    .pair_sin        (pair_sin)
  );

  // LANES
  // Lane a works on antenna a. Lane 1 takes the reference that lane 0 took two cycles
  // before, except in a test, where it takes the second sample of each pair. A sample
  // outside the allocation is multiplied by exactly +1. The delay profile drives both
  // lanes between the rows of a test.
  logic                 profile_active;
  logic [1:0][31:0]     profile_sample;
  logic [1:0][16:0]     profile_cos;
  logic [1:0][15:0]     profile_sin;
  logic [1:0][31:0]     lane_sample;
  logic [1:0][16:0]     lane_cos;
  logic [1:0][15:0]     lane_sin;
  logic [1:0][16:0]     held_cos;
  logic [1:0][15:0]     held_sin;
  logic [16:0]          delayed_cos;
  logic [15:0]          delayed_sin;
  logic [1:0][32:0]     product_real;
  logic [1:0][32:0]     product_imag;
  logic [1:0][31:0]     estimate;

  always_ff @(posedge clk) begin
    if (advance) begin
      delayed_cos <= held_cos[0];
      delayed_sin <= held_sin[0];
    end
  end

  always_comb begin
    lane_sample = profile_sample;
    lane_cos = profile_cos;
    lane_sin = profile_sin;
    if (!profile_active) begin
      for (int a = 0; a < 2; a++) begin
        lane_sample[a] = in_word[a][32 * int'(consume_slot[a]) +: 32];
      end
      if (token_owned[CONSUME_0]) begin
        lane_cos[0] = 17'(signed'(reference_cos));
        lane_sin[0] = reference_sin;
      end else begin
        lane_cos[0] = 17'sd32768;
        lane_sin[0] = '0;
      end
      if (test_job) begin
        lane_cos[1] = 17'(signed'(pair_cos));
        lane_sin[1] = pair_sin;
      end else begin
        lane_cos[1] = delayed_cos;
        lane_sin[1] = delayed_sin;
      end
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_lane
    slrx_chest_lane u_lane (
      .clk           (clk),
      .advance       (advance),
      .sample        (lane_sample[a]),
      .reference_cos (lane_cos[a]),
      .reference_sin (lane_sin[a]),
      .held_cos      (held_cos[a]),
      .held_sin      (held_sin[a]),
      .product_real  (product_real[a]),
      .product_imag  (product_imag[a]),
      .estimate      (estimate[a])
    );
  end

  // DELAY PROFILE AND OS-CFAR
  logic profile_done;
  logic row_transformed;

  logic             store_write;
  logic [2:0]       store_index;
  logic [1:0][31:0] store_values;
  logic [1:0][31:0] stored;

  slrx_cfar u_cfar (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .start           (start && test_entry),
    .cfar_rank       (cfar_rank),
    .cfar_scale      (cfar_scale),
    .advance         (advance),
    .stream_valid    (test_job && advance && token_valid[LAND_0]),
    .stream_values   (estimate),
    .store_write     (store_write),
    .store_index     (store_index),
    .store_values    (store_values),
    .stored          (stored),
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
    .result_shift    (result_shift),
    .result_energy   (result_energy)
  );

  // PORT SELECTION
  // Copies come first: a word that lands complete goes out at once with its last sample,
  // a word left waiting goes next, and reads take the remaining cycles.
  logic       port_free;
  logic [1:0] merge_ready;
  logic [1:0] take_merge;
  logic [1:0] take_plain;
  logic       take_read;
  logic [1:0] take_write;
  logic       write_lane;

  assign port_free = !mem_req || mem_gnt;
  for (genvar a = 0; a < 2; a++) begin : g_merge
    assign merge_ready[a] = advance && land_valid[a] && land_end[a];
  end
  assign take_merge[0] = port_free && merge_ready[0];
  assign take_merge[1] = port_free && merge_ready[1] && !merge_ready[0];
  assign take_plain[0] = port_free && merge_ready == 2'b00 && out_full[0];
  assign take_plain[1] = port_free && merge_ready == 2'b00 && !out_full[0] && out_full[1];
  assign take_read = port_free && merge_ready == 2'b00 && out_full == 2'b00 && read_eligible;
  assign take_write = take_merge | take_plain;
  assign write_lane = take_write[1];

  function automatic logic [255:0] merged(input logic [255:0] word, input logic [31:0] last_sample);
    logic [255:0] result;
    result = word;
    result[255:224] = last_sample;
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      port_antenna <= 1'b0;
      port_seq <= '0;
    end else if (port_free) begin
      mem_req <= take_write != 2'b00 || take_read;
      if (take_write != 2'b00) begin
        mem_we <= 1'b1;
        mem_addr <= row_address(write_row[write_lane], write_lane) + 11'(write_word[write_lane]);
      end else if (take_read) begin
        mem_we <= 1'b0;
        mem_addr <= row_address(read_row, read_antenna) + 11'(read_word);
        port_antenna <= read_antenna;
        port_seq <= read_seq;
      end
    end
  end

  // Write data is only looked at with a write request, so it takes no reset.
  always_ff @(posedge clk) begin
    if (take_merge != 2'b00) begin
      mem_wdata <= merged(out_word[write_lane], estimate[write_lane]);
    end else if (take_plain != 2'b00) begin
      mem_wdata <= out_word[write_lane];
    end
  end

  // Each lane writes its words in order, so one pointer a lane gives the addresses.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (!rst_n) begin
        write_row[a] <= '0;
        write_word[a] <= '0;
      end else if (start) begin
        write_row[a] <= '0;
        write_word[a] <= first_subcarrier[9:3];
      end else if (take_write[a]) begin
        if (write_word[a] == last_word) begin
          write_word[a] <= first_word;
          write_row[a] <= write_row[a] + 2'd1;
        end else begin
          write_word[a] <= write_word[a] + 7'd1;
        end
      end
    end
  end

  // READ POINTER
  // A read may land only in a free input word, so a landing that finds its word still in
  // use is dropped and the pointer goes back to the earliest word still expected. Words
  // that landed after all are passed over without a read.
  logic earliest_antenna;

  assign earliest_antenna = both_antennas && earlier(expect_seq[1], expect_seq[0]);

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
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], mem_req && mem_gnt && !mem_we};
    end
  end

  always_ff @(posedge clk) begin
    tag_antenna <= {tag_antenna[TAG_STAGES-2:0], port_antenna};
    tag_seq <= {tag_seq[TAG_STAGES-2:0], port_seq};
  end

  // LANDINGS
  always_comb begin
    rewind = 1'b0;
    for (int a = 0; a < 2; a++) begin
      accept[a] = landing && landing_antenna == 1'(a) && landing_seq == expect_seq[a]
                  && (!in_full[a] || in_free_now[a]);
      in_full_next[a] = accept[a] || (in_full[a] && !in_free_now[a]);
      if (landing && landing_antenna == 1'(a) && !accept[a] && !earlier(landing_seq, expect_seq[a])) begin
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
    if (accept[0]) begin
      in_word[0] <= mem_rdata;
    end
    if (accept[1] || (accept[0] && test_job)) begin
      in_word[1] <= mem_rdata;
    end
  end

  // ISSUE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      issue_row <= '0;
      issue_word <= '0;
      issue_group <= '0;
      issue_word_start <= 1'b1;
      issue_seq <= '0;
      issue_seq_delayed <= '0;
      issue_done <= 1'b1;
      wait_transform <= 1'b0;
      load_first_row <= 1'b0;
      issue_phase <= '0;
    end else if (start) begin
      issue_row <= '0;
      issue_word <= first_subcarrier[9:3];
      issue_group <= test_entry ? {1'b0, first_subcarrier[2:1]} : '0;
      issue_word_start <= 1'b1;
      issue_seq <= '0;
      issue_seq_delayed <= '0;
      issue_done <= !known_entry;
      wait_transform <= 1'b0;
      load_first_row <= known_entry;
      issue_phase <= '0;
    end else begin
      load_first_row <= 1'b0;
      if (advance) begin
        issue_phase <= issue_phase + 3'd1;
      end
      issue_seq <= issue_seq_next;
      issue_seq_delayed <= issue_seq;
      if (row_transformed) begin
        wait_transform <= 1'b0;
      end
      if (issue_go) begin
        issue_word_start <= issue_word_end;
        if (issue_word_end) begin
          issue_group <= '0;
          if (issue_row_end) begin
            issue_word <= first_word;
            issue_group <= test_job ? {1'b0, first_half, 1'b0} : '0;
            issue_row <= issue_row + 2'd1;
            issue_done <= issue_row == last_row;
            wait_transform <= test_job;
          end else begin
            issue_word <= issue_word + 7'd1;
          end
        end else begin
          issue_group <= issue_group + 3'd1;
        end
      end
    end
  end

  // OUTPUT WORDS
  // A test writes nothing, so its folded samples stay in the output words meanwhile.
  logic [1:0]       out_write;
  logic [1:0][2:0]  out_slot;
  logic [1:0][31:0] out_value;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      out_write[a] = test_job ? store_write : advance && land_valid[a];
      out_slot[a] = test_job ? store_index : land_slot[a];
      out_value[a] = test_job ? store_values[a] : estimate[a];
      stored[a] = out_word[a][32 * int'(store_index) +: 32];
    end
  end

  // Each slot is written under its own compare. A part-select with a variable start on
  // the left reaches the netlist as a shift by a negative amount, which the bench
  // simulator there takes as no shift, so only slot 0 would be written.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int s = 0; s < SAMPLES_PER_WORD; s++) begin
        if (out_write[a] && out_slot[a] == 3'(s)) begin
          out_word[a][32 * s +: 32] <= out_value[a];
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
    end else begin
      out_full <= out_full_next;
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
  assign landing_next[0] = both_antennas && (advance ? token_valid[LAND_0 - 1] : token_valid[LAND_0]);
  assign landing_next[1] = both_antennas && (advance ? token_valid[LAND_1 - 1] : token_valid[LAND_1]);
  assign stop = (token_next[0] && !in_full_next[0]) || (token_next[1] && !in_full_next[1])
                || (landing_next[0] && out_full_next[0]) || (landing_next[1] && out_full_next[1]);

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

  assign finished = issue_done && token_valid == '0 && out_full == 2'b00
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
