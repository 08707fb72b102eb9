// Unit testbench of slrx_idft: buffer model, a crossbar that refuses at random, model images.
module tb_slrx_idft;
  import slrx_pkg::*;

  localparam int WORDS = 2048;
  localparam int MAX_JOBS = 64;

  logic         clk;
  logic         rst_n;
  logic         abort;
  logic         start;
  logic         busy;
  logic [9:0]   length;
  logic [13:0]  source;
  logic [13:0]  destination;
  logic [10:0]  work_base;
  logic         rd_req;
  logic         rd_we;
  logic [10:0]  rd_addr;
  logic [255:0] rd_wdata;
  logic         rd_gnt;
  logic         rd_rvalid;
  logic [255:0] rd_rdata;
  logic         wr_req;
  logic         wr_we;
  logic [10:0]  wr_addr;
  logic [255:0] wr_wdata;
  logic         wr_gnt;
  logic         wr_rvalid;
  logic [255:0] wr_rdata;

  logic [255:0] memory [WORDS];
  logic [255:0] expected [WORDS];
  logic [255:0] rd_pipe [XBAR_READ_LATENCY];
  logic [255:0] wr_pipe [XBAR_READ_LATENCY];
  logic         rd_valid_pipe [XBAR_READ_LATENCY];
  logic         wr_valid_pipe [XBAR_READ_LATENCY];

  int           refuse_percent;
  int           abort_after;            // cycles into every job at which it is aborted once, 0 for never
  int           errors;
  int           collisions;
  string        folder;

  slrx_idft dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (abort),
    .start         (start),
    .busy          (busy),
    .length        (length),
    .source        (source),
    .destination   (destination),
    .work_base     (work_base),
    .mem_rd_req    (rd_req),
    .mem_rd_we     (rd_we),
    .mem_rd_addr   (rd_addr),
    .mem_rd_wdata  (rd_wdata),
    .mem_rd_gnt    (rd_gnt),
    .mem_rd_rvalid (rd_rvalid),
    .mem_rd_rdata  (rd_rdata),
    .mem_wr_req    (wr_req),
    .mem_wr_we     (wr_we),
    .mem_wr_addr   (wr_addr),
    .mem_wr_wdata  (wr_wdata),
    .mem_wr_gnt    (wr_gnt),
    .mem_wr_rvalid (wr_rvalid),
    .mem_wr_rdata  (wr_rdata)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // CROSSBAR
  // Each request is refused with the given chance, and the read port wins a bank over the write
  // port, as the lower port number does.
  logic rd_refuse;
  logic wr_refuse;

  always @(negedge clk) begin
    rd_refuse <= ($urandom_range(99) < refuse_percent);
    wr_refuse <= ($urandom_range(99) < refuse_percent);
  end

  assign rd_gnt = rd_req && !rd_refuse;
  assign wr_gnt = wr_req && !wr_refuse && !(rd_gnt && (rd_addr[2:0] == wr_addr[2:0]));

  always @(posedge clk) begin
    if (rd_req && wr_req && (rd_addr[2:0] == wr_addr[2:0])) begin
      collisions <= collisions + 1;
    end
    rd_valid_pipe[0] <= rd_gnt;
    wr_valid_pipe[0] <= wr_gnt && !wr_we;
    rd_pipe[0] <= memory[rd_addr];
    wr_pipe[0] <= memory[wr_addr];
    for (int s = 1; s < XBAR_READ_LATENCY; s++) begin
      rd_valid_pipe[s] <= rd_valid_pipe[s-1];
      wr_valid_pipe[s] <= wr_valid_pipe[s-1];
      rd_pipe[s] <= rd_pipe[s-1];
      wr_pipe[s] <= wr_pipe[s-1];
    end
    if (rd_gnt && rd_we) begin
      memory[rd_addr] <= rd_wdata;
    end
    if (wr_gnt && wr_we) begin
      memory[wr_addr] <= wr_wdata;
    end
  end

  // PORT DIGEST
  // Every request of both ports, with its address and write data, folds into one digest a cycle.
  // Two versions of the unit that make the same accesses in the same cycles print the same digest.
  logic [63:0] digest;

  function automatic logic [63:0] fold(input logic [63:0] state, input logic [31:0] value);
    return (state ^ {32'd0, value}) * 64'h0000_0100_0000_01b3;
  endfunction

  always @(posedge clk) begin
    logic [63:0] next;
    next = fold(digest, {6'd0, busy, rd_req, rd_req ? rd_addr : 11'd0, wr_req, wr_req && wr_we,
                         wr_req ? wr_addr : 11'd0});
    if (wr_req && wr_we) begin
      for (int j = 0; j < 8; j++) begin
        next = fold(next, wr_wdata[32 * j +: 32]);
      end
    end
    if (rst_n) begin
      digest <= next;
    end
  end

  assign rd_rvalid = rd_valid_pipe[XBAR_READ_LATENCY-1];
  assign rd_rdata = rd_rvalid ? rd_pipe[XBAR_READ_LATENCY-1] : 'x;
  assign wr_rvalid = wr_valid_pipe[XBAR_READ_LATENCY-1];
  assign wr_rdata = wr_rvalid ? wr_pipe[XBAR_READ_LATENCY-1] : 'x;

  // JOBS
  initial begin
    int    file;
    int    jobs;
    int    count;
    int    cycles;
    int    job_length;
    int    job_source;
    int    job_destination;
    int    job_work;
    int    job_work_words;
    string name;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder given");
    end
    if (!$value$plusargs("refuse=%d", refuse_percent)) begin
      refuse_percent = 0;
    end
    if (!$value$plusargs("abort=%d", abort_after)) begin
      abort_after = 0;
    end
    errors = 0;
    collisions = 0;
    digest = 64'hcbf2_9ce4_8422_2325;
    rst_n = 1'b0;
    abort = 1'b0;
    start = 1'b0;
    length = '0;
    source = '0;
    destination = '0;
    work_base = '0;
    for (int s = 0; s < XBAR_READ_LATENCY; s++) begin
      rd_valid_pipe[s] = 1'b0;
      wr_valid_pipe[s] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    file = $fopen({folder, "/jobs.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/jobs.txt", folder);
    end
    jobs = 0;
    while ($fscanf(file, "%d %d %d %d %d\n", job_length, job_source, job_destination, job_work,
                   job_work_words) == 5) begin
      $readmemh($sformatf("%s/init_%0d.hex", folder, jobs), memory);
      $readmemh($sformatf("%s/expect_%0d.hex", folder, jobs), expected);
      @(posedge clk);

      // ABORTED START
      // The job is dropped part way, then run again at once on a fresh image.
      if (abort_after > 0) begin
        length <= 10'(job_length);
        source <= 14'(job_source);
        destination <= 14'(job_destination);
        work_base <= 11'(job_work);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        repeat (abort_after) @(posedge clk);
        abort <= 1'b1;
        @(posedge clk);
        abort <= 1'b0;
        @(posedge clk);
        if (busy || rd_req || wr_req) begin
          $error("job %0d: busy or a request stays up after abort", jobs);
          errors++;
        end
        $readmemh($sformatf("%s/init_%0d.hex", folder, jobs), memory);
      end
      length <= 10'(job_length);
      source <= 14'(job_source);
      destination <= 14'(job_destination);
      work_base <= 11'(job_work);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 1;
      @(posedge clk);
      while (busy) begin
        cycles++;
        if (cycles > 20000) begin
          $fatal(1, "job %0d (%0d points) does not finish", jobs, job_length);
        end
        @(posedge clk);
      end
      if (rd_req || wr_req) begin
        $error("job %0d: a request is still raised after busy fell", jobs);
        errors++;
      end

      count = 0;
      for (int w = 0; w < WORDS; w++) begin
        if (w >= job_work && w < job_work + job_work_words) begin
          continue;
        end
        if (memory[w] !== expected[w]) begin
          if (count < 4) begin
            $display("job %0d (%0d points) word %0d: got %064h", jobs, job_length, w, memory[w]);
            $display("job %0d (%0d points) word %0d: exp %064h", jobs, job_length, w, expected[w]);
          end
          count++;
        end
      end
      if (count != 0) begin
        $error("job %0d (%0d points, source %0d, destination %0d): %0d words differ", jobs, job_length,
               job_source, job_destination, count);
        errors++;
      end
      $display("FIGURE idft_cycles length=%0d lanes=%0d cycles=%0d", job_length, LANES, cycles);
      jobs++;
    end
    $fclose(file);

    if (collisions != 0) begin
      $error("the two ports asked for one bank in %0d cycles", collisions);
      errors++;
    end
    if (jobs == 0) begin
      $error("no jobs in %s", folder);
      errors++;
    end
    $display("idft: port digest %016h", digest);
    if (errors == 0) begin
      $display("idft: %0d jobs bit-exact at LANES = %0d", jobs, LANES);
    end
    $finish;
  end

endmodule
