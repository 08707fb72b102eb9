// Unit testbench of slrx_demap against the model's LLR beats.
module tb_slrx_demap;
  import slrx_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_JOBS = 64;
  localparam int MAX_BEATS = 4320;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         abort;
  logic         start;
  logic         busy;
  logic [9:0]   first_subcarrier;
  logic [9:0]   length;
  logic [1:0]   modulation;
  logic [15:0]  n_id;
  logic [3:0]   subframe_number;
  logic [3:0]   candidate;
  logic [3:0]   llr_shift;
  logic [3:0]   symbol0_weight;
  logic [31:0]  gain_sum [0:8];
  logic [47:0]  tdata;
  logic         tvalid;
  logic         tready;
  logic         tlast;
  logic [7:0]   tuser;
  logic         req;
  logic         we;
  logic [10:0]  addr;
  logic [255:0] wdata;
  logic         gnt;
  logic         rvalid;
  logic [255:0] rdata;

  always #0.5 clk = !clk;

  slrx_demap dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort            (abort),
    .start            (start),
    .busy             (busy),
    .first_subcarrier (first_subcarrier),
    .length           (length),
    .modulation       (modulation),
    .n_id             (n_id),
    .subframe_number  (subframe_number),
    .candidate        (candidate),
    .llr_shift        (llr_shift),
    .symbol0_weight   (symbol0_weight),
    .gain_sum         (gain_sum),
    .m_axis_tdata     (tdata),
    .m_axis_tvalid    (tvalid),
    .m_axis_tready    (tready),
    .m_axis_tlast     (tlast),
    .m_axis_tuser     (tuser),
    .mem_req          (req),
    .mem_we           (we),
    .mem_addr         (addr),
    .mem_wdata        (wdata),
    .mem_gnt          (gnt),
    .mem_rvalid       (rvalid),
    .mem_rdata        (rdata)
  );

  // BUFFER AND CROSSBAR PORT
  logic [255:0] memory [2048];
  int           refuse_percent;
  int           ready_percent;
  logic         accept;
  logic         read_valid [5];
  logic [255:0] read_data [5];

  always @(negedge clk) begin
    accept = ($urandom_range(99) >= refuse_percent);
    tready = ($urandom_range(99) < ready_percent);
  end

  assign gnt = req && accept;
  assign rvalid = read_valid[4];
  assign rdata = read_data[4];

  always @(posedge clk) begin
    for (int s = 4; s > 0; s--) begin
      read_valid[s] <= read_valid[s-1];
      read_data[s] <= read_data[s-1];
    end
    read_valid[0] <= gnt;
    read_data[0] <= memory[addr];
  end

  // STREAM AND PORT RULES
  logic [56:0]  received [MAX_BEATS + 2];   // {tlast, tuser, tdata}
  int           received_count;
  logic         held_valid;
  logic [56:0]  held_beat;
  logic         held_req;
  logic [10:0]  held_addr;
  int           errors = 0;

  always @(posedge clk) begin
    if (rst_n && held_valid && !(tvalid && {tlast, tuser, tdata} == held_beat)) begin
      $error("a presented beat changed or vanished before tready");
      errors++;
    end
    if (rst_n && held_req && !(req && addr == held_addr) && !abort) begin
      $error("the read request changed before its grant");
      errors++;
    end
    if (rst_n && (tvalid || req) && !busy) begin
      $error("stream or port active while idle");
      errors++;
    end
    if (rst_n && req && we) begin
      $error("the demapper writes");
      errors++;
    end
    held_valid <= tvalid && !tready;
    held_beat <= {tlast, tuser, tdata};
    held_req <= req && !gnt && !abort;
    held_addr <= addr;
    if (tvalid && tready) begin
      if (received_count < MAX_BEATS + 2) begin
        received[received_count] <= {tlast, tuser, tdata};
      end
      received_count <= received_count + 1;
    end
  end

  // JOBS
  string        folder;
  int           job_count;
  int           file;
  int           fields;
  logic [31:0]  job [MAX_JOBS][18];
  logic [56:0]  expected [MAX_BEATS];

  task automatic load_job(input int index);
    first_subcarrier = job[index][0][9:0];
    length = job[index][1][9:0];
    modulation = job[index][2][1:0];
    n_id = job[index][3][15:0];
    subframe_number = job[index][4][3:0];
    candidate = job[index][5][3:0];
    llr_shift = job[index][6][3:0];
    symbol0_weight = job[index][7][3:0];
    for (int c = 0; c < 9; c++) begin
      gain_sum[c] = job[index][9 + c];
    end
  endtask

  task automatic run_job(input int index, input int abort_after, output int spent);
    received_count = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    spent = 1;
    while (busy) begin
      if (spent == abort_after) begin
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
      end else begin
        @(negedge clk);
      end
      spent++;
      if (spent > 40000) begin
        $error("job %0d: busy never falls", index);
        errors++;
        return;
      end
    end
  endtask

  task automatic check_full(input int index);
    int beats;
    beats = job[index][8];
    if (received_count != beats) begin
      $error("job %0d: %0d beats, model %0d", index, received_count, beats);
      errors++;
    end
    for (int b = 0; b < beats && b < received_count; b++) begin
      if (received[b] !== expected[b]) begin
        if (errors < 8) begin
          $error("job %0d beat %0d: %h, model %h", index, b, received[b], expected[b]);
        end
        errors++;
      end
    end
  endtask

  task automatic check_aborted(input int index);
    int beats;
    int prefix;
    logic [56:0] closing;
    beats = job[index][8];
    closing = {1'b1, modulation, candidate, 1'b1, 1'b0, 48'd0};
    prefix = received_count;
    if (received_count > 0 && received[received_count - 1] === closing) begin
      prefix = received_count - 1;
      if (prefix == 0 || expected[prefix - 1][56]) begin
        $error("job %0d: closing beat after a closed packet", index);
        errors++;
      end
    end else if (received_count > 0 && received_count < beats) begin
      $error("job %0d: aborted packet not closed", index);
      errors++;
    end
    for (int b = 0; b < prefix; b++) begin
      if (received[b] !== expected[b]) begin
        $error("job %0d beat %0d before the abort: %h, model %h", index, b, received[b], expected[b]);
        errors++;
      end
    end
    $display("job %0d aborted after %0d of %0d beats", index, prefix, beats);
  endtask

  initial begin
    int spent;
    int beats;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("refuse=%d", refuse_percent)) begin
      refuse_percent = 30;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    abort = 1'b0;
    start = 1'b0;
    held_valid = 1'b0;
    held_req = 1'b0;
    received_count = 0;
    for (int s = 0; s < 5; s++) begin
      read_valid[s] = 1'b0;
      read_data[s] = '0;
    end

    file = $fopen({folder, "/jobs.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/jobs.txt", folder);
    end
    job_count = 0;
    while (job_count < MAX_JOBS) begin
      fields = 0;
      for (int f = 0; f < 18; f++) begin
        fields += $fscanf(file, "%h", job[job_count][f]);
      end
      if (fields != 18) begin
        break;
      end
      job_count++;
    end
    $fclose(file);
    $readmemh({folder, "/image.hex"}, memory);
    load_job(0);

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    if (busy !== 1'b0 || tvalid !== 1'b0 || req !== 1'b0) begin
      $error("outputs not idle in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < job_count; index++) begin
      load_job(index);
      beats = job[index][8];
      $readmemh($sformatf("%s/beats_%0d.hex", folder, index), expected, 0, beats - 1);
      if (index % 4 == 2) begin
        run_job(index, $urandom_range(beats + 200, 2), spent);
        check_aborted(index);
        repeat ($urandom_range(6, 0)) @(negedge clk);
      end
      run_job(index, -1, spent);
      check_full(index);
      $display("job %0d: modulation %0d length %0d: %0d beats in %0d cycles", index, modulation,
               length, beats, spent);
      if (refuse_percent == 0 && ready_percent == 100
          && spent > ((modulation == 2'd0) ? (beats * 5) / 3 : beats) + 160) begin
        $error("job %0d: %0d cycles for %0d beats", index, spent, beats);
        errors++;
      end
      repeat ($urandom_range(4, 0)) @(negedge clk);
    end

    if (errors == 0 && job_count > 0) begin
      $display("DEMAP PASS: %0d jobs, %0d%% refused, tready %0d%%", job_count, refuse_percent,
               ready_percent);
    end else begin
      $error("DEMAP FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "watchdog");
  end

endmodule
