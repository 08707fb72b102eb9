module tb_slrx_xbar;
  import slrx_pkg::*;

  localparam int WORDS = 1 << ADDR_W;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [NUM_PORTS-1:0]             port_req = '0;
  logic [NUM_PORTS-1:0]             port_we = '0;
  logic [NUM_PORTS-1:0][ADDR_W-1:0] port_addr = '0;
  logic [NUM_PORTS-1:0][WORD_W-1:0] port_wdata = '0;
  logic [NUM_PORTS-1:0]             port_gnt;
  logic [NUM_PORTS-1:0]             port_rvalid;
  logic [NUM_PORTS-1:0][WORD_W-1:0] port_rdata;

  logic                             unit_pending;
  logic                             process_clk;

  // The unit-side clock opens only on the crossbar's own pending flag here,
  // so every access of the bench also checks that the flag covers it.
  slrx_clock_gate u_process_gate (
    .clk         (clk),
    .enable      (unit_pending | !rst_n),
    .test_enable (1'b0),
    .gated_clk   (process_clk)
  );

  slrx_xbar dut (
    .clk          (clk),
    .process_clk  (process_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .port_req     (port_req),
    .port_we      (port_we),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .port_gnt     (port_gnt),
    .port_rvalid  (port_rvalid),
    .port_rdata   (port_rdata),
    .unit_pending (unit_pending)
  );

  always #1 clk = ~clk;

  // REFERENCE
  logic [WORD_W-1:0] memory [WORDS];
  bit                known [WORDS];

  typedef struct {
    longint            due;
    logic [WORD_W-1:0] data;
    bit                valid;
  } expected_t;

  expected_t expected [NUM_PORTS][$];

  longint cycle = 0;
  int     errors = 0;
  int     reads_checked = 0;
  int     writes_done = 0;
  int     conflicts = 0;
  int     ingress_grants = 0;

  // Request rate per port in percent and the row spread (small spreads make
  // read-after-write hazards on one word).
  int     rate [NUM_PORTS];
  int     row_span = 256;
  bit     traffic = 1'b0;
  bit     directed = 1'b0;
  int     reset_cycles = 0;

  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W-1:0] word;
    for (int i = 0; i < WORD_W / 32; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic bit may_write(int p);
    return p != PORT_DEMAP;
  endfunction

  function automatic bit may_read(int p);
    return p != PORT_INGRESS;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // CHECKS AND REFERENCE UPDATE
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // grant priority per bank
      for (int b = 0; b < NUM_BANKS; b++) begin
        int first;
        int granted;
        first = -1;
        granted = 0;
        for (int p = NUM_PORTS - 1; p >= 0; p--) begin
          if (port_req[p] && port_addr[p][2:0] == b) begin
            first = p;
          end
        end
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (port_gnt[p] && port_addr[p][2:0] == b) begin
            granted++;
            if (p != first) begin
              fail($sformatf("bank %0d granted to port %0d, lowest asking is %0d", b, p, first));
            end
          end
          if (port_req[p] && port_addr[p][2:0] == b && p != first) begin
            conflicts++;
          end
        end
        if (first >= 0 && granted != 1) begin
          fail($sformatf("bank %0d has %0d grants", b, granted));
        end
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_gnt[p] && !port_req[p]) begin
          fail($sformatf("port %0d granted without a request", p));
        end
      end

      if (port_req[PORT_INGRESS] && !port_gnt[PORT_INGRESS]) begin
        fail("ingress refused");
      end

      // read returns
      for (int p = 0; p < NUM_PORTS; p++) begin
        bit due;
        due = expected[p].size() > 0 && expected[p][0].due == cycle;
        if (port_rvalid[p] !== due) begin
          fail($sformatf("port %0d rvalid %b, expected %b", p, port_rvalid[p], due));
        end
        if (due) begin
          if (expected[p][0].valid && port_rdata[p] !== expected[p][0].data) begin
            fail($sformatf("port %0d read data %h, expected %h", p, port_rdata[p], expected[p][0].data));
          end
          if (expected[p][0].valid) begin
            reads_checked++;
          end
          void'(expected[p].pop_front());
        end
      end

      // grants take effect in grant order; one bank grants once a cycle
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_gnt[p]) begin
          if (p == PORT_INGRESS) begin
            ingress_grants++;
          end
          if (port_we[p] && may_write(p) || p == PORT_INGRESS) begin
            memory[port_addr[p]] = port_wdata[p];
            known[port_addr[p]] = 1'b1;
            writes_done++;
          end else begin
            expected_t entry;
            entry.due = cycle + XBAR_READ_LATENCY;
            entry.data = memory[port_addr[p]];
            entry.valid = known[port_addr[p]];
            expected[p].push_back(entry);
          end
        end
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_rvalid[p] !== 1'b0 && reset_cycles > 0) begin
          fail($sformatf("port %0d rvalid during reset", p));
        end
      end
    end
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  // PORT MODELS
  // A request is held until its grant, then the next one may follow at once.
  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS && !directed; p++) begin
      bit ask;
      if (!rst_n) begin
        port_req[p] <= 1'b0;
        continue;
      end
      if (port_req[p] && !port_gnt[p]) begin
        continue;
      end
      ask = traffic && ($urandom_range(99) < rate[p]);
      port_req[p] <= ask;
      if (ask) begin
        logic [ADDR_W-1:0] address;
        address = {8'($urandom_range(row_span - 1)), 3'($urandom)};
        port_addr[p] <= address;
        if (p == PORT_INGRESS) begin
          port_we[p] <= 1'b1;
        end else if (p == PORT_DEMAP) begin
          port_we[p] <= 1'($urandom);
        end else begin
          port_we[p] <= 1'($urandom);
        end
        port_wdata[p] <= random_word();
      end
    end
  end

  // DIRECTED INGRESS WRITES
  task automatic ingress_write(logic [ADDR_W-1:0] address, logic [WORD_W-1:0] data);
    directed = 1'b1;
    port_req[PORT_INGRESS] <= 1'b1;
    port_we[PORT_INGRESS] <= 1'b1;
    port_addr[PORT_INGRESS] <= address;
    port_wdata[PORT_INGRESS] <= data;
    @(posedge clk);
    port_req[PORT_INGRESS] <= 1'b0;
    directed = 1'b0;
  endtask

  task automatic unit_read(int p, logic [ADDR_W-1:0] address);
    directed = 1'b1;
    port_req[p] <= 1'b1;
    port_we[p] <= 1'b0;
    port_addr[p] <= address;
    do begin
      @(posedge clk);
    end while (!port_gnt[p]);
    port_req[p] <= 1'b0;
    directed = 1'b0;
  endtask

  task automatic drain();
    repeat (XBAR_READ_LATENCY + 4) @(posedge clk);
  endtask

  task automatic run_traffic(int cycles);
    traffic = 1'b1;
    repeat (cycles) @(posedge clk);
    traffic = 1'b0;
    // let held requests finish
    repeat (64) @(posedge clk);
    drain();
  endtask

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      known[w] = 1'b0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      rate[p] = 0;
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // ones, then zeros over them, in every bank
    for (int w = 0; w < 16; w++) begin
      ingress_write(ADDR_W'(w), {WORD_W{1'b1}});
    end
    for (int w = 0; w < 16; w++) begin
      unit_read(PORT_VITERBI, ADDR_W'(w));
    end
    for (int w = 0; w < 16; w++) begin
      ingress_write(ADDR_W'(w), '0);
    end
    for (int w = 0; w < 16; w++) begin
      unit_read(PORT_CHEST, ADDR_W'(w));
    end
    drain();

    // fill the buffer from ingress at one word a cycle
    for (int w = 0; w < WORDS; w++) begin
      ingress_write(ADDR_W'(w), random_word());
    end
    drain();

    // every port at a high rate over the whole buffer
    for (int p = 0; p < NUM_PORTS; p++) begin
      rate[p] = 70;
    end
    rate[PORT_INGRESS] = 25;
    run_traffic(4000);

    // a few rows only, so that reads meet writes on one word
    row_span = 2;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rate[p] = 50;
    end
    run_traffic(4000);

    // ingress at every cycle against all units
    row_span = 256;
    rate[PORT_INGRESS] = 100;
    run_traffic(2000);

    // reset in mid-traffic: reads in flight are dropped, and words written
    // in the last cycles before the reset are no longer known
    rate[PORT_INGRESS] = 25;
    traffic = 1'b1;
    repeat (500) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      expected[p].delete();
    end
    for (int w = 0; w < WORDS; w++) begin
      known[w] = 1'b0;
    end
    repeat (16) @(posedge clk);

    // every port asks in the first cycle that a unit behind the same reset can
    for (int p = 0; p < NUM_PORTS; p++) begin
      rate[p] = 100;
    end
    rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (port_req !== {NUM_PORTS{1'b1}}) begin
      fail("not every port asked right after the reset");
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      rate[p] = 60;
    end
    run_traffic(3000);

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (expected[p].size() != 0) begin
        fail($sformatf("port %0d still expects %0d reads", p, expected[p].size()));
      end
    end
    if (reads_checked < 5000 || conflicts < 1000) begin
      fail($sformatf("too little traffic: %0d reads, %0d conflicts", reads_checked, conflicts));
    end
    $display("xbar: %0d reads checked, %0d writes, %0d conflicts, %0d ingress grants",
             reads_checked, writes_done, conflicts, ingress_grants);
    if (errors == 0) begin
      $display("TB PASS tb_slrx_xbar");
    end else begin
      $display("TB FAIL tb_slrx_xbar: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
