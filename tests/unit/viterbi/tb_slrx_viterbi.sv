// Unit bench of the SCI decoder against the model's command file.
`timescale 1ns / 1ps

module tb_slrx_viterbi;
  import slrx_pkg::*;

  localparam int LATENCY = XBAR_READ_LATENCY;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.47 clk = ~clk;

  // DUT
  logic              abort = 1'b0;
  logic              start = 1'b0;
  logic              busy;
  logic [1:0]        job = '0;
  logic [3:0]        candidate = '0;
  logic [3:0]        column = '0;
  logic              first = 1'b0;
  logic [3:0]        pscch_llr_shift = '0;
  logic              result_valid;
  logic              result_crc_ok;
  logic [31:0]       result_sci;
  logic [15:0]       result_n_id;
  logic [63:0]       tdata;
  logic              tvalid;
  logic              tready = 1'b0;
  logic              tlast;
  logic              mem_req;
  logic              mem_we;
  logic [ADDR_W-1:0] mem_addr;
  logic [WORD_W-1:0] mem_wdata;
  logic              mem_gnt;
  logic              mem_rvalid;
  logic [WORD_W-1:0] mem_rdata;

  slrx_viterbi dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .start           (start),
    .busy            (busy),
    .job             (job),
    .candidate       (candidate),
    .column          (column),
    .first           (first),
    .pscch_llr_shift (pscch_llr_shift),
    .result_valid    (result_valid),
    .result_crc_ok   (result_crc_ok),
    .result_sci      (result_sci),
    .result_n_id     (result_n_id),
    .m_axis_tdata    (tdata),
    .m_axis_tvalid   (tvalid),
    .m_axis_tready   (tready),
    .m_axis_tlast    (tlast),
    .mem_req         (mem_req),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_gnt         (mem_gnt),
    .mem_rvalid      (mem_rvalid),
    .mem_rdata       (mem_rdata)
  );

  // BUFFER AND CROSSBAR
  // Requests are refused at random; a granted read returns LATENCY cycles
  // later, and the port holds the word until the next read returns.
  logic [WORD_W-1:0] buffer [2048];
  logic [LATENCY-1:0] read_valid = '0;
  logic [WORD_W-1:0]  read_data [LATENCY];
  logic [WORD_W-1:0]  held_data;
  int unsigned        grant_percent = 60;
  logic               refuse = 1'b0;
  int unsigned        writes_seen = 0;
  int unsigned        reads_seen = 0;

  assign mem_gnt = rst_n && mem_req && !refuse;
  assign mem_rvalid = read_valid[LATENCY-1];
  assign mem_rdata = held_data;

  always @(posedge clk) begin
    refuse <= $urandom_range(99) >= grant_percent;
    read_valid <= {read_valid[LATENCY-2:0], mem_gnt && !mem_we};
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      read_data[stage] <= read_data[stage - 1];
    end
    read_data[0] <= mem_gnt && !mem_we ? buffer[mem_addr] : 'x;
    if (read_valid[LATENCY-2]) begin
      held_data <= read_data[LATENCY-2];
    end
    if (mem_gnt && mem_we) begin
      buffer[mem_addr] <= mem_wdata;
      writes_seen++;
    end
    if (mem_gnt && !mem_we) begin
      reads_seen++;
    end
  end

  // PORT RULES
  logic              held_req = 1'b0;
  logic              held_we;
  logic [ADDR_W-1:0] held_addr;
  logic [WORD_W-1:0] held_wdata;
  int                errors = 0;

  always @(posedge clk) begin
    if (rst_n && !abort && held_req && (!mem_req || mem_we != held_we || mem_addr != held_addr
        || (held_we && mem_wdata != held_wdata))) begin
      $error("request changed before its grant (phase %0d)", dut.phase);
      errors++;
    end
    held_req <= mem_req && !mem_gnt && !abort;
    held_we <= mem_we;
    held_addr <= mem_addr;
    held_wdata <= mem_wdata;
  end

  // SURVIVOR ROWS
  logic [63:0] rows [256];

  always @(posedge clk) begin
    if (dut.u_traceback.chip_enable && dut.u_traceback.write_enable) begin
      rows[dut.u_traceback.address] <= dut.u_traceback.decisions;
    end
  end

  // SCI STREAM
  int unsigned tready_percent = 50;
  logic        hold_tready = 1'b0;
  int unsigned beats = 0;
  logic [63:0] expected_beat;

  always @(posedge clk) begin
    tready <= !hold_tready && $urandom_range(99) < tready_percent;
    if (tvalid && tready) begin
      beats++;
      if (tdata !== expected_beat || tlast !== 1'b1) begin
        $error("SCI beat %h, expected %h", tdata, expected_beat);
        errors++;
      end
    end
  end

  // JOBS
  int unsigned cycles;
  int unsigned aborts = 0;
  int unsigned jobs = 0;
  int unsigned aborts_with_beat = 0;
  int unsigned longest_accumulate = 0;
  int unsigned longest_decode = 0;
  logic        saw_result;

  always @(posedge clk) begin
    if (result_valid) begin
      saw_result <= 1'b1;
    end
  end

  task automatic run_job(input logic [1:0] kind, input int unsigned abort_after);
    @(negedge clk);
    job = kind;
    start = 1'b1;
    saw_result = 1'b0;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $error("busy did not rise after start");
      errors++;
    end
    cycles = 1;
    while (busy) begin
      if (abort_after != 0 && cycles == abort_after) begin
        aborts++;
        aborts_with_beat += tvalid ? 1 : 0;
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        hold_tready = 1'b0;
      end else begin
        @(negedge clk);
      end
      cycles++;
      if (cycles > 5000) begin
        $fatal(1, "job %0d did not finish", jobs);
      end
    end
    if (mem_req) begin
      $error("req high after busy fell");
      errors++;
    end
  endtask

  // COMMANDS
  int          file;
  string       command;
  int          fields;
  logic [255:0] word;
  int unsigned address;
  int unsigned value [4];
  int unsigned checks = 0;
  int unsigned beats_before;
  int unsigned abort_after;
  logic [63:0] expected_rows [102];
  logic [31:0] expected_sci;
  logic [15:0] expected_n_id;
  logic        expected_crc_ok;

  initial begin
    string path;
    int unsigned seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("tready=%d", tready_percent));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", command);
      if (fields != 1) begin
        break;
      end
      case (command)
        "W": begin
          fields = $fscanf(file, "%h %h", address, word);
          buffer[address] = word;
        end
        "S": begin
          fields = $fscanf(file, "%h %h", address, word);
          checks++;
          if (buffer[address] !== word) begin
            $error("word %0d: %h, expected %h", address, buffer[address], word);
            errors++;
          end
        end
        "A": begin
          fields = $fscanf(file, "%h %h %h %h %h", value[0], value[1], value[2], value[3], abort_after);
          candidate = 4'(value[0]);
          column = 4'(value[1]);
          first = value[2][0];
          pscch_llr_shift = 4'(value[3]);
          if (abort_after != 0) begin
            writes_seen = 0;
            run_job(2'd0, abort_after);
            if (writes_seen != 0) begin
              $error("aborted ACCUMULATE wrote %0d words", writes_seen);
              errors++;
            end
          end
          run_job(2'd0, 0);
          longest_accumulate = cycles > longest_accumulate ? cycles : longest_accumulate;
          jobs++;
        end
        "N": begin
          fields = $fscanf(file, "%h", value[0]);
          writes_seen = 0;
          reads_seen = 0;
          run_job(2'(value[0]), 0);
          if (cycles > 2 || writes_seen != 0 || reads_seen != 0) begin
            $error("reserved job took %0d cycles and %0d accesses", cycles, writes_seen + reads_seen);
            errors++;
          end
        end
        "D": begin
          fields = $fscanf(file, "%h %h", value[0], abort_after);
          candidate = 4'(value[0]);
          for (int row = 0; row < 102; row++) begin
            fields = $fscanf(file, "%s %h %h", command, address, word);
            expected_rows[row] = word[63:0];
          end
          fields = $fscanf(file, "%s %h %h %h", command, value[2], expected_sci, expected_n_id);
          expected_crc_ok = value[2][0];
          expected_beat = {12'd0, candidate, expected_n_id, expected_sci};
          if (abort_after != 0) begin
            hold_tready = 1'b1;
            run_job(2'd1, abort_after);
            hold_tready = 1'b0;
          end
          for (int row = 0; row < 102; row++) begin
            rows[row] = 'x;
          end
          beats_before = beats;
          run_job(2'd1, 0);
          longest_decode = cycles > longest_decode ? cycles : longest_decode;
          repeat (2) @(negedge clk);
          for (int row = 0; row < 102; row++) begin
            checks++;
            if (rows[row] !== expected_rows[row]) begin
              $error("decode %0d row %0d: %h, expected %h", candidate, row, rows[row], expected_rows[row]);
              errors++;
            end
          end
          checks++;
          if (!saw_result || result_crc_ok !== expected_crc_ok || result_sci !== expected_sci
              || result_n_id !== expected_n_id) begin
            $error("decode %0d: crc_ok %b sci %h n_id %h, expected %b %h %h", candidate,
                   result_crc_ok, result_sci, result_n_id, expected_crc_ok, expected_sci, expected_n_id);
            errors++;
          end
          if (beats - beats_before != (expected_crc_ok ? 1 : 0)) begin
            $error("decode %0d sent %0d beats", candidate, beats - beats_before);
            errors++;
          end
          jobs++;
        end
        "E": begin
          break;
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end

    $display("jobs %0d, checks %0d, aborts %0d (%0d with a beat on offer)", jobs, checks, aborts,
             aborts_with_beat);
    $display("longest ACCUMULATE %0d cycles, longest DECODE %0d cycles", longest_accumulate,
             longest_decode);
    if (errors == 0) begin
      $display("VITERBI PASS");
    end else begin
      $display("VITERBI FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
