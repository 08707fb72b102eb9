// Unit testbench of slrx_mrc against the model's buffer images.
module tb_slrx_mrc;
  import slrx_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_JOBS = 64;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         abort;
  logic         start;
  logic         busy;
  logic         pscch;
  logic [3:0]   symbol;
  logic [9:0]   first_subcarrier;
  logic [9:0]   length;
  logic [3:0]   mrc_shift;
  logic [15:0]  gain_ant0;
  logic [15:0]  gain_ant1;
  logic         gain_valid;
  logic [31:0]  gain_sum;
  logic         req [2];
  logic         we [2];
  logic [10:0]  addr [2];
  logic [255:0] wdata [2];
  logic         gnt [2];
  logic         rvalid [2];
  logic [255:0] rdata [2];

  always #0.5 clk = !clk;

  slrx_mrc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort            (abort),
    .start            (start),
    .busy             (busy),
    .pscch            (pscch),
    .symbol           (symbol),
    .first_subcarrier (first_subcarrier),
    .length           (length),
    .mrc_shift        (mrc_shift),
    .gain_ant0        (gain_ant0),
    .gain_ant1        (gain_ant1),
    .gain_valid       (gain_valid),
    .gain_sum         (gain_sum),
    .mem_a_req        (req[0]),
    .mem_a_we         (we[0]),
    .mem_a_addr       (addr[0]),
    .mem_a_wdata      (wdata[0]),
    .mem_a_gnt        (gnt[0]),
    .mem_a_rvalid     (rvalid[0]),
    .mem_a_rdata      (rdata[0]),
    .mem_b_req        (req[1]),
    .mem_b_we         (we[1]),
    .mem_b_addr       (addr[1]),
    .mem_b_wdata      (wdata[1]),
    .mem_b_gnt        (gnt[1]),
    .mem_b_rvalid     (rvalid[1]),
    .mem_b_rdata      (rdata[1])
  );

  // BUFFER AND CROSSBAR
  // Each port is refused at random; when both ask for one bank, port A wins as in the crossbar.
  logic [255:0] memory [2048];
  logic [255:0] expected [2048];
  logic [255:0] saved [2048];
  int           refuse_percent;
  logic         accept [2];
  logic         read_valid [2][5];
  logic [255:0] read_data [2][5];

  always @(negedge clk) begin
    accept[0] = ($urandom_range(99) >= refuse_percent);
    accept[1] = ($urandom_range(99) >= refuse_percent);
  end

  assign gnt[0] = req[0] && accept[0];
  assign gnt[1] = req[1] && accept[1] && !(gnt[0] && addr[0][2:0] == addr[1][2:0]);

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign rvalid[p] = read_valid[p][4];
    assign rdata[p] = read_data[p][4];

    always @(posedge clk) begin
      for (int s = 4; s > 0; s--) begin
        read_valid[p][s] <= read_valid[p][s-1];
        read_data[p][s] <= read_data[p][s-1];
      end
      read_valid[p][0] <= gnt[p] && !we[p];
      read_data[p][0] <= memory[addr[p]];
      if (gnt[p] && we[p]) begin
        memory[addr[p]] <= wdata[p];
      end
    end
  end

  // PORT RULES
  logic         held_req [2];
  logic         held_we [2];
  logic [10:0]  held_addr [2];
  logic [255:0] held_wdata [2];
  int           errors = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && held_req[p] && !(req[p] && we[p] == held_we[p] && addr[p] == held_addr[p]
                                            && (!we[p] || wdata[p] == held_wdata[p]))) begin
        $error("port %0d dropped or changed a request before its grant", p);
        errors++;
      end
      if (rst_n && req[p] && !busy) begin
        $error("port %0d requests while idle", p);
        errors++;
      end
      held_req[p] <= req[p] && !gnt[p] && !abort;
      held_we[p] <= we[p];
      held_addr[p] <= addr[p];
      held_wdata[p] <= wdata[p];
    end
  end

  // JOBS
  string        folder;
  int           job_count;
  int           file;
  int           fields;
  logic [31:0]  job [MAX_JOBS][8];
  int           valid_pulses;
  int           cycles;
  int           seed;

  always @(posedge clk) begin
    if (gain_valid) begin
      valid_pulses++;
    end
  end

  task automatic run_job(input int index, input bit with_abort, output int spent);
    pscch = job[index][0][0];
    symbol = job[index][1][3:0];
    first_subcarrier = job[index][2][9:0];
    length = job[index][3][9:0];
    mrc_shift = job[index][4][3:0];
    gain_ant0 = job[index][5][15:0];
    gain_ant1 = job[index][6][15:0];
    valid_pulses = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    spent = 1;
    if (with_abort) begin
      repeat ($urandom_range(40, 1)) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      if (busy || req[0] || req[1]) begin
        $error("job %0d: busy or a request is still up after abort", index);
        errors++;
      end
      return;
    end
    while (busy) begin
      @(negedge clk);
      spent++;
      if (spent > 20000) begin
        $error("job %0d: busy never falls", index);
        errors++;
        return;
      end
    end
  endtask

  initial begin
    int spent;
    int mismatches;
    int groups;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("refuse=%d", refuse_percent)) begin
      refuse_percent = 30;
    end
    abort = 1'b0;
    start = 1'b0;
    pscch = 1'b0;
    symbol = '0;
    first_subcarrier = '0;
    length = 10'd24;
    mrc_shift = '0;
    gain_ant0 = '0;
    gain_ant1 = '0;
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 5; s++) begin
        read_valid[p][s] = 1'b0;
        read_data[p][s] = '0;
      end
      held_req[p] = 1'b0;
    end

    file = $fopen({folder, "/jobs.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/jobs.txt", folder);
    end
    job_count = 0;
    while (job_count < MAX_JOBS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h", job[job_count][0], job[job_count][1],
                       job[job_count][2], job[job_count][3], job[job_count][4],
                       job[job_count][5], job[job_count][6], job[job_count][7]);
      if (fields != 8) begin
        break;
      end
      job_count++;
    end
    $fclose(file);
    $readmemh({folder, "/image_initial.hex"}, memory);

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    if (busy !== 1'b0 || req[0] !== 1'b0 || req[1] !== 1'b0 || gain_valid !== 1'b0) begin
      $error("outputs not idle in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < job_count; index++) begin
      if (index % 5 == 3) begin
        saved = memory;
        run_job(index, 1'b1, spent);
        repeat ($urandom_range(8, 0)) @(negedge clk);
        memory = saved;
      end

      run_job(index, 1'b0, spent);
      cycles = spent;
      $readmemh($sformatf("%s/image_%0d.hex", folder, index), expected);
      mismatches = 0;
      for (int w = 0; w < 2048; w++) begin
        if (memory[w] !== expected[w]) begin
          if (mismatches < 4) begin
            $error("job %0d: word %0d is %h, model %h", index, w, memory[w], expected[w]);
          end
          mismatches++;
        end
      end
      errors += mismatches;
      if (gain_sum !== job[index][7]) begin
        $error("job %0d: gain_sum %0d, model %0d", index, gain_sum, job[index][7]);
        errors++;
      end
      if (valid_pulses != 1) begin
        $error("job %0d: %0d gain_valid pulses", index, valid_pulses);
        errors++;
      end

      groups = ((job[index][2] + job[index][3] - 1) / 8) - (job[index][2] / 8) + 1;
      $display("job %0d: pscch %0d symbol %0d first %0d length %0d: %0d cycles, %0d words",
               index, job[index][0], job[index][1], job[index][2], job[index][3], cycles, groups);
      // Two ports carry seven accesses a word, so three lanes get at most 16 REs in 7 cycles.
      if (refuse_percent == 0 && cycles > groups * ((LANES == 3) ? 4 : 8 / LANES) + 24) begin
        $error("job %0d: %0d cycles for %0d words at LANES %0d", index, cycles, groups, LANES);
        errors++;
      end
      repeat ($urandom_range(3, 0)) @(negedge clk);
    end

    if (errors == 0 && job_count > 0) begin
      $display("MRC PASS: %0d jobs, LANES %0d, %0d%% refused", job_count, LANES, refuse_percent);
    end else begin
      $error("MRC FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
