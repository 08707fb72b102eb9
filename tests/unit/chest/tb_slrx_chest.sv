// Unit testbench of slrx_chest against the model's buffer images and test results.
module tb_slrx_chest;
  import slrx_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_JOBS = 40;
  localparam int MAX_IMAGES = 32;
  localparam int WATCHDOG = 20000;
  localparam int WORDS_TOTAL = 2048;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         abort;
  logic         start;
  logic         busy;
  logic [1:0]   job;
  logic [9:0]   first_subcarrier;
  logic [9:0]   length;
  logic [3:0]   symbol;
  logic [1:0]   cyclic_shift;
  logic [15:0]  n_id;
  logic [3:0]   subframe_number;
  logic [3:0]   cfar_rank;
  logic [7:0]   cfar_scale;
  logic         result_valid;
  logic         result_pass;
  logic [1:0]   result_shift;
  logic [31:0]  result_energy;
  logic         mem_req;
  logic         mem_we;
  logic [10:0]  mem_addr;
  logic [255:0] mem_wdata;
  logic         mem_gnt;
  logic         mem_rvalid;
  logic [255:0] mem_rdata;

  always #0.5 clk = !clk;

  slrx_chest dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort            (abort),
    .start            (start),
    .busy             (busy),
    .job              (job),
    .first_subcarrier (first_subcarrier),
    .length           (length),
    .symbol           (symbol),
    .cyclic_shift     (cyclic_shift),
    .n_id             (n_id),
    .subframe_number  (subframe_number),
    .cfar_rank        (cfar_rank),
    .cfar_scale       (cfar_scale),
    .result_valid     (result_valid),
    .result_pass      (result_pass),
    .result_shift     (result_shift),
    .result_energy    (result_energy),
    .mem_req          (mem_req),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_gnt          (mem_gnt),
    .mem_rvalid       (mem_rvalid),
    .mem_rdata        (mem_rdata)
  );

  // BUFFER AND CROSSBAR
  // The port is refused at random; read data comes back five cycles after the grant.
  logic [255:0] memory [WORDS_TOTAL];
  logic [255:0] images [MAX_IMAGES * WORDS_TOTAL];
  logic [255:0] expected [WORDS_TOTAL];
  int           refuse_percent;
  logic         accept;
  logic         read_valid [XBAR_READ_LATENCY];
  logic [255:0] read_data [XBAR_READ_LATENCY];


  always @(negedge clk) begin
    accept = ($urandom_range(99) >= refuse_percent);
  end

  assign mem_gnt = mem_req && accept;
  assign mem_rvalid = read_valid[XBAR_READ_LATENCY-1];
  assign mem_rdata = read_data[XBAR_READ_LATENCY-1];

  always @(posedge clk) begin
    for (int s = XBAR_READ_LATENCY - 1; s > 0; s--) begin
      read_valid[s] <= read_valid[s-1];
      read_data[s] <= read_data[s-1];
    end
    read_valid[0] <= mem_gnt && !mem_we;
    read_data[0] <= memory[mem_addr];
    if (mem_gnt && mem_we) begin
      memory[mem_addr] <= mem_wdata;
    end
  end

  // PORT RULES
  logic         held_req;
  logic         held_we;
  logic [10:0]  held_addr;
  logic [255:0] held_wdata;
  int           errors = 0;
  int           writes_in_test = 0;

  always @(posedge clk) begin
    if (rst_n && !abort && held_req && !(mem_req && mem_we == held_we && mem_addr == held_addr
                                         && (!mem_we || mem_wdata == held_wdata))) begin
      $error("request dropped or changed before its grant");
      errors++;
    end
    if (rst_n && mem_req && !busy) begin
      $error("request while idle");
      errors++;
    end
    if (mem_gnt && mem_we && job == 2'd0) begin
      writes_in_test++;
    end
    held_req <= mem_req && !mem_gnt && !abort;
    held_we <= mem_we;
    held_addr <= mem_addr;
    held_wdata <= mem_wdata;
  end

  // JOBS
  string        folder;
  logic [15:0]  jobs [MAX_JOBS][13];
  logic [15:0]  job_words [MAX_JOBS * 13];
  int           job_count;
  int           image_count;
  int           result_pulses;
  bit           aborted_estimate;
  logic         seen_pass;
  logic [1:0]   seen_shift;
  logic [31:0]  seen_energy;

  always @(posedge clk) begin
    if (result_valid) begin
      result_pulses++;
      seen_pass = result_pass;
      seen_shift = result_shift;
      seen_energy = result_energy;
    end
  end

  task automatic launch(input int index);
    job = jobs[index][0][1:0];
    first_subcarrier = jobs[index][1][9:0];
    length = jobs[index][2][9:0];
    symbol = jobs[index][3][3:0];
    cyclic_shift = jobs[index][4][1:0];
    n_id = jobs[index][5];
    subframe_number = jobs[index][6][3:0];
    cfar_rank = jobs[index][7][3:0];
    cfar_scale = jobs[index][8][7:0];
    result_pulses = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic finish(input int index, output int spent);
    spent = 1;
    while (busy) begin
      @(negedge clk);
      spent++;
      if (spent > WATCHDOG) begin
        $error("job %0d: busy never falls", index);
        errors++;
        return;
      end
    end
  endtask

  task automatic check_job(input int index, inout int image);
    if (jobs[index][0] == 16'd0) begin
      if (result_pulses != 1) begin
        $error("job %0d: %0d result pulses", index, result_pulses);
        errors++;
      end else if (seen_pass !== jobs[index][9][0] || seen_shift !== jobs[index][10][1:0]) begin
        $error("job %0d: pass %0d shift %0d, model pass %0d shift %0d", index, seen_pass, seen_shift,
               jobs[index][9][0], jobs[index][10][1:0]);
        errors++;
      end else if (seen_energy !== {jobs[index][11], jobs[index][12]}) begin
        $error("job %0d: energy %h, model %h", index, seen_energy, {jobs[index][11], jobs[index][12]});
        errors++;
      end
    end else begin
      for (int w = 0; w < WORDS_TOTAL; w++) begin
        expected[w] = images[image * WORDS_TOTAL + w];
      end
      image++;
    end
    for (int w = 0; w < WORDS_TOTAL; w++) begin
      if (memory[w] !== expected[w]) begin
        if (errors < 20) begin
          $error("job %0d: word %0d is %h, model %h", index, w, memory[w], expected[w]);
        end
        errors++;
      end
    end
  endtask

  // An abort in the middle of an estimate job leaves the port idle at once; the buffer goes
  // back to its image before the job, which then runs normally.
  task automatic abort_and_restore(input int index);
    launch(index);
    repeat ($urandom_range(600, 20)) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    if (busy || mem_req) begin
      $error("busy or a request is still up after abort");
      errors++;
    end
    repeat (8) @(negedge clk);
    for (int w = 0; w < WORDS_TOTAL; w++) begin
      memory[w] = expected[w];
    end
  endtask

  // An abort in the middle of a job leaves the port idle at once; the same job then runs
  // again on an unchanged buffer.
  task automatic abort_and_repeat(input int index);
    int spent;
    int image;
    image = 0;
    launch(index);
    repeat ($urandom_range(120, 3)) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    if (busy || mem_req) begin
      $error("busy or a request is still up after abort");
      errors++;
    end
    repeat (8) @(negedge clk);
    launch(index);
    finish(index, spent);
    repeat (2) @(negedge clk);
    check_job(index, image);
  endtask

  initial begin
    int spent;
    int image;
    int count_file;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("refuse=%d", refuse_percent)) begin
      refuse_percent = 30;
    end
    count_file = $fopen({folder, "/count.txt"}, "r");
    if (count_file == 0 || $fscanf(count_file, "%d %d", job_count, image_count) != 2) begin
      $fatal(1, "no count.txt in %s", folder);
    end
    $fclose(count_file);
    $readmemh({folder, "/memory.hex"}, memory);
    $readmemh({folder, "/jobs.hex"}, job_words);
    $readmemh({folder, "/images.hex"}, images);
    for (int j = 0; j < job_count; j++) begin
      for (int f = 0; f < 13; f++) begin
        jobs[j][f] = job_words[13 * j + f];
      end
    end
    for (int w = 0; w < WORDS_TOTAL; w++) begin
      expected[w] = memory[w];
    end
    for (int s = 0; s < XBAR_READ_LATENCY; s++) begin
      read_valid[s] = 1'b0;
      read_data[s] = '0;
    end
    held_req = 1'b0;
    abort = 1'b0;
    start = 1'b0;
    job = '0;
    first_subcarrier = '0;
    length = 10'd24;
    symbol = '0;
    cyclic_shift = '0;
    n_id = '0;
    subframe_number = '0;
    cfar_rank = '0;
    cfar_scale = '0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // every job once, checked against the model
    image = 0;
    aborted_estimate = 0;
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j][0] == 16'd2 && !aborted_estimate) begin
        abort_and_restore(j);
        aborted_estimate = 1;
      end
      launch(j);
      finish(j, spent);
      repeat (2) @(negedge clk);
      check_job(j, image);
      if (j == 0) begin
        abort_and_repeat(j);
      end
      $display("job %0d kind %0d first %0d length %0d: %0d cycles", j, jobs[j][0], jobs[j][1],
               jobs[j][2], spent);
      if (jobs[j][0] == 16'd2 && jobs[j][2] == 16'd576 && refuse_percent == 0) begin
        $display("FIGURE chest_pssch_576_cycles %0d", spent);
      end
      if (jobs[j][0] == 16'd0 && j == 0 && refuse_percent == 0) begin
        $display("FIGURE chest_pscch_test_cycles %0d", spent);
      end
    end

    if (writes_in_test != 0) begin
      $error("%0d writes during cyclic-shift tests", writes_in_test);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS chest %0d jobs, refuse %0d%%", job_count, refuse_percent);
    end else begin
      $display("BENCH FAIL chest: %0d errors", errors);
      $fatal(1, "chest unit test failed");
    end
    $finish;
  end

endmodule
