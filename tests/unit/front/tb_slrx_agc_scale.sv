module tb_slrx_agc_scale;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        abort = 1'b0;
  logic        start = 1'b0;
  logic        busy;
  logic [47:0] power0_ant0 = '0;
  logic [47:0] power0_ant1 = '0;
  logic [47:0] power1_ant0 = '0;
  logic [47:0] power1_ant1 = '0;
  logic [15:0] gain_ant0;
  logic [15:0] gain_ant1;

  slrx_agc_scale dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .abort       (abort),
    .start       (start),
    .busy        (busy),
    .power0_ant0 (power0_ant0),
    .power0_ant1 (power0_ant1),
    .power1_ant0 (power1_ant0),
    .power1_ant1 (power1_ant1),
    .gain_ant0   (gain_ant0),
    .gain_ant1   (gain_ant1)
  );

  always #1 clk = ~clk;

  int errors = 0;
  int jobs = 0;
  int longest = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $error("%s", message);
    end
  endtask

  // Starts a job and returns the cycles from start to the fall of busy.
  task automatic run_job(output int cycles);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    @(posedge clk);
    if (!busy) begin
      fail("busy not high in the cycle after start");
    end
    cycles = 1;
    while (busy) begin
      @(posedge clk);
      cycles++;
      if (cycles > 1000) begin
        fail("job does not end");
        break;
      end
    end
  endtask

  initial begin
    string       path;
    int          file;
    string       header;
    logic [15:0] expected0;
    logic [15:0] expected1;
    logic [15:0] held0;
    logic [15:0] held1;
    int          cycles;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(header, file));

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (gain_ant0 !== 16'd16384 || gain_ant1 !== 16'd16384 || busy !== 1'b0) begin
      fail("reset values");
    end

    while ($fscanf(file, "%h %h %h %h %h %h", power0_ant0, power0_ant1, power1_ant0, power1_ant1,
                   expected0, expected1) == 6) begin
      held0 = gain_ant0;
      held1 = gain_ant1;

      // an abort somewhere in every fourth job leaves the last gains, unless
      // the job (a short one with special cases) was already done
      if (jobs % 4 == 3) begin
        bit was_busy;
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        repeat ($urandom_range(0, 100)) @(posedge clk);
        abort <= 1'b1;
        @(posedge clk);
        was_busy = busy;
        abort <= 1'b0;
        @(posedge clk);
        if (busy) begin
          fail("busy after an abort");
        end
        if (was_busy && (gain_ant0 !== held0 || gain_ant1 !== held1)) begin
          fail($sformatf("abort changed the gains to %h %h from %h %h", gain_ant0, gain_ant1, held0, held1));
        end
        if (!was_busy && (gain_ant0 !== expected0 || gain_ant1 !== expected1)) begin
          fail("a finished job gave the wrong gains");
        end
      end

      run_job(cycles);
      longest = cycles > longest ? cycles : longest;
      if (gain_ant0 !== expected0 || gain_ant1 !== expected1) begin
        fail($sformatf("powers %h %h %h %h: gains %h %h, expected %h %h", power0_ant0, power0_ant1,
                       power1_ant0, power1_ant1, gain_ant0, gain_ant1, expected0, expected1));
      end
      jobs++;

      // gains hold while idle
      repeat (3) @(posedge clk);
      if (gain_ant0 !== expected0 || gain_ant1 !== expected1) begin
        fail("gains did not hold");
      end
    end
    $fclose(file);

    // an abort in the very cycle that would store the gains
    held0 = gain_ant0;
    held1 = gain_ant1;
    power0_ant0 = 48'd1000;
    power1_ant0 = 48'd2000;
    power0_ant1 = 48'd3000;
    power1_ant1 = 48'd1000;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    @(posedge clk iff (dut.state == dut.ROOT && dut.count == 6'd0 && dut.antenna));
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    @(posedge clk);
    if (busy || gain_ant0 !== held0 || gain_ant1 !== held1) begin
      fail("an abort in the last cycle changed the gains");
    end

    // reset in the middle of a job
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (40) @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (busy !== 1'b0 || gain_ant0 !== 16'd16384 || gain_ant1 !== 16'd16384) begin
      fail("reset in the middle of a job");
    end

    $display("agc_scale: %0d jobs, %0d cycles from start to the fall of busy", jobs, longest);
    if (jobs < 150) begin
      fail("too few vectors");
    end
    if (errors == 0) begin
      $display("TB PASS tb_slrx_agc_scale");
    end else begin
      $display("TB FAIL tb_slrx_agc_scale: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
