module tb_slrx_regs;

  // CLOCKS
  // core_clk rises at 1, 3, 5 and cfg_clk at 1, 5, 9, so rising edges align.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #1 core_clk = ~core_clk;

  initial begin
    #1;
    forever begin
      cfg_clk = ~cfg_clk;
      #2;
    end
  end

  logic        rst_n = 1'b0;
  logic        core_rst_n = 1'b0;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic        irq;

  logic [6:0]  pool_first_prb;
  logic [5:0]  pool_subchannel_size;
  logic [3:0]  pool_subchannels;
  logic [9:0]  candidates;
  logic [3:0]  cfar_rank;
  logic [7:0]  cfar_scale;
  logic [3:0]  mrc_shift;
  logic [3:0]  pscch_llr_shift;
  logic [3:0]  llr_shift;
  logic [3:0]  symbol0_weight;
  logic [3:0]  subframe_number;
  logic        commit_toggle;
  logic        commit_done_toggle;
  logic [3:0]  event_toggle = '0;
  logic        status_busy = 1'b0;
  logic [3:0]  status_subframe_number = '0;
  logic [15:0] counters [7];

  slrx_regs dut (
    .clk                    (cfg_clk),
    .rst_n                  (rst_n),
    .core_rst_n             (core_rst_n),
    .s_axil_awaddr          (awaddr),
    .s_axil_awvalid         (awvalid),
    .s_axil_awready         (awready),
    .s_axil_wdata           (wdata),
    .s_axil_wstrb           (wstrb),
    .s_axil_wvalid          (wvalid),
    .s_axil_wready          (wready),
    .s_axil_bresp           (bresp),
    .s_axil_bvalid          (bvalid),
    .s_axil_bready          (bready),
    .s_axil_araddr          (araddr),
    .s_axil_arvalid         (arvalid),
    .s_axil_arready         (arready),
    .s_axil_rdata           (rdata),
    .s_axil_rresp           (rresp),
    .s_axil_rvalid          (rvalid),
    .s_axil_rready          (rready),
    .irq                    (irq),
    .pool_first_prb         (pool_first_prb),
    .pool_subchannel_size   (pool_subchannel_size),
    .pool_subchannels       (pool_subchannels),
    .candidates             (candidates),
    .cfar_rank              (cfar_rank),
    .cfar_scale             (cfar_scale),
    .mrc_shift              (mrc_shift),
    .pscch_llr_shift        (pscch_llr_shift),
    .llr_shift              (llr_shift),
    .symbol0_weight         (symbol0_weight),
    .subframe_number        (subframe_number),
    .commit_toggle          (commit_toggle),
    .commit_done_toggle     (commit_done_toggle),
    .event_toggle           (event_toggle),
    .status_busy            (status_busy),
    .status_subframe_number (status_subframe_number),
    .count_subframes        (counters[0]),
    .count_cfar_passes      (counters[1]),
    .count_sci_ok           (counters[2]),
    .count_sci_failed       (counters[3]),
    .count_aborts           (counters[4]),
    .count_framing_errors   (counters[5]),
    .count_pssch_overlaps   (counters[6])
  );

  // REGISTER IMAGE
  localparam int WORDS = 1024;

  logic [31:0] image [WORDS];
  logic [31:0] writable [WORDS];
  int          errors = 0;
  int          checks = 0;
  longint      core_cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 30) begin
      $error("core cycle %0d: %s", core_cycle, message);
    end
  endtask

  function automatic logic [31:0] reset_value(int word);
    case (word)
      'h08: return 32'h000A_0500;
      'h0A: return 32'h0000_8007;
      'h0B: return 32'h0000_877D;
      default: return 32'h0;
    endcase
  endfunction

  task automatic image_reset();
    for (int word = 0; word < WORDS; word++) begin
      image[word] = reset_value(word);
    end
  endtask

  function automatic logic [31:0] outputs_image(int word);
    case (word)
      'h04: return {28'd0, dut.irq_enable};
      'h08: return {12'd0, pool_subchannels, 2'd0, pool_subchannel_size, 1'b0, pool_first_prb};
      'h09: return {22'd0, candidates};
      'h0A: return {16'd0, cfar_scale, 4'd0, cfar_rank};
      'h0B: return {16'd0, symbol0_weight, llr_shift, pscch_llr_shift, mrc_shift};
      'h0C: return {28'd0, subframe_number};
      default: return 32'h0;
    endcase
  endfunction

  // CORE SIDE
  // The sequencer's side of the commit handshake: a flip of commit_toggle is a
  // commit, a subframe start loads the shadows if one was pending before the
  // start's beat was taken, and commit_done_toggle makes the pending state
  // readable as commit_toggle != commit_done_toggle.
  logic        commit_seen;
  logic        commit_core_pending;
  logic        subframe_start = 1'b0;
  int          loads = 0;
  logic [31:0] shadow [WORDS];

  assign commit_done_toggle = commit_seen ^ commit_core_pending;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n) begin
      commit_seen <= 1'b0;
      commit_core_pending <= 1'b0;
    end else begin
      commit_seen <= commit_toggle;
      commit_core_pending <= (commit_core_pending && !subframe_start) || (commit_toggle != commit_seen);
      if (subframe_start && commit_core_pending) begin
        loads++;
        for (int word = 8; word <= 'h0C; word++) begin
          shadow[word] = outputs_image(word);
        end
      end
    end
  end

  task automatic core_subframe_start();
    @(posedge core_clk);
    subframe_start <= 1'b1;
    @(posedge core_clk);
    subframe_start <= 1'b0;
  endtask

  task automatic core_event(int bit_number);
    @(posedge core_clk);
    event_toggle[bit_number] <= !event_toggle[bit_number];
    @(posedge core_clk);
  endtask

  // AXI MASTER
  int     response_delay = 0;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order);
    fork
      begin
        if (order == 2) begin
          repeat ($urandom_range(1, 3)) @(posedge cfg_clk);
        end
        awaddr <= address;
        awvalid <= 1'b1;
        do begin
          @(posedge cfg_clk);
        end while (!awready);
        awvalid <= 1'b0;
        awaddr <= 'x;
      end
      begin
        if (order == 1) begin
          repeat ($urandom_range(1, 3)) @(posedge cfg_clk);
        end
        wdata <= data;
        wstrb <= strobe;
        wvalid <= 1'b1;
        do begin
          @(posedge cfg_clk);
        end while (!wready);
        wvalid <= 1'b0;
        wdata <= 'x;
        wstrb <= 'x;
      end
    join
    repeat (response_delay) @(posedge cfg_clk);
    bready <= 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!bvalid);
    if (bresp !== 2'b00) begin
      fail("write response not OKAY");
    end
    bready <= 1'b0;
    if (address[11:2] < WORDS) begin
      int word;
      logic [31:0] mask;
      word = address[11:2];
      mask = writable[word] & {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      image[word] = (image[word] & ~mask) | (data & mask);
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    araddr <= address;
    arvalid <= 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!arready);
    arvalid <= 1'b0;
    araddr <= 'x;
    repeat (response_delay) @(posedge cfg_clk);
    rready <= 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!rvalid);
    if (rresp !== 2'b00) begin
      fail("read response not OKAY");
    end
    data = rdata;
    rready <= 1'b0;
  endtask

  function automatic logic [31:0] expected_value(int word);
    case (word)
      'h00: return 32'h534C_5258;
      'h01: return {31'd0, commit_toggle != commit_done_toggle};
      'h02: return {24'd0, status_subframe_number, 2'd0, status_busy, commit_toggle != commit_done_toggle};
      'h03: return {28'd0, dut.irq_status};
      'h10, 'h11, 'h12, 'h13, 'h14, 'h15, 'h16: return {16'd0, counters[word - 'h10]};
      default: return image[word];
    endcase
  endfunction

  task automatic check_read(logic [11:0] address, string what);
    logic [31:0] value;
    logic [31:0] expected;
    axi_read(address, value);
    expected = expected_value(address[11:2]);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic check_outputs(string what);
    for (int word = 4; word <= 'h0C; word++) begin
      if (writable[word] != 0 && word != 3 && outputs_image(word) !== image[word]) begin
        fail($sformatf("%s: outputs of word %02h are %08h, expected %08h", what, word,
                       outputs_image(word), image[word]));
      end
    end
  endtask

  task automatic check_all(string what);
    for (int word = 0; word <= 'h18; word++) begin
      check_read(12'(word * 4), what);
    end
    check_read(12'h400, what);
    check_read(12'hFFC, what);
    check_outputs(what);
  endtask

  // IRQ OUTPUT
  // cfg_irq follows IRQ_STATUS and IRQ_ENABLE one cfg_clk cycle later.
  logic irq_expected = 1'b0;

  always @(posedge cfg_clk) begin
    if (rst_n && irq !== irq_expected) begin
      fail($sformatf("irq %b, expected %b", irq, irq_expected));
    end
    irq_expected <= rst_n && |(dut.irq_status & dut.irq_enable);
  end

  // HANDSHAKES DURING A RESET
  // The readies and valids are registers, so they fall at the first edge of
  // the reset and are judged from the second.
  logic rst_n_before = 1'b0;

  always @(posedge cfg_clk) begin
    rst_n_before <= rst_n;
    if (!rst_n && !rst_n_before && (awready || wready || bvalid || arready || rvalid)) begin
      fail("a ready or valid is high during the configuration reset");
    end
  end

  // COMMIT WINDOW
  // A commit takes effect at edge W and the subframe's beat is taken in cycle
  // A. The start loads it when W <= A; otherwise it stays pending.
  longint flip_edge;
  logic   toggle_before = 1'b0;

  always @(posedge core_clk) begin
    toggle_before <= commit_toggle;
    if (commit_toggle !== toggle_before) begin
      flip_edge = core_cycle - 1;
    end
  end

  task automatic commit_against_start(int offset, bit earlier_pending);
    int     loads_before;
    longint accept_cycle;
    bit     expect_pending;
    logic [31:0] value;

    // settle: nothing pending
    core_subframe_start();
    repeat (4) @(posedge cfg_clk);
    if (earlier_pending) begin
      axi_write(12'h024, $urandom, 4'hF, 0);
      axi_write(12'h004, 32'h1, 4'h1, 0);
    end
    axi_write(12'h030, $urandom, 4'hF, 0);
    loads_before = loads;
    fork
      axi_write(12'h004, 32'h1, 4'h1, 0);
      begin
        // the write takes effect some 4 to 8 core cycles from here
        repeat (offset + 8) @(posedge core_clk);
        accept_cycle = core_cycle;
        core_subframe_start();
      end
    join
    repeat (8) @(posedge core_clk);
    expect_pending = !(flip_edge <= accept_cycle);
    if ((commit_toggle != commit_done_toggle) !== expect_pending) begin
      fail($sformatf("commit at edge %0d, beat in cycle %0d: pending %b", flip_edge, accept_cycle,
                     commit_toggle != commit_done_toggle));
    end
    if (loads - loads_before != ((earlier_pending || !expect_pending) ? 1 : 0)) begin
      fail($sformatf("commit at edge %0d, beat in cycle %0d: %0d loads", flip_edge, accept_cycle,
                     loads - loads_before));
    end
    axi_read(12'h008, value);
    if (value[0] !== expect_pending) begin
      fail("STATUS bit 0 disagrees with the pending state");
    end
    if (expect_pending) begin
      core_subframe_start();
      repeat (4) @(posedge core_clk);
    end
    for (int word = 8; word <= 'h0C; word++) begin
      if (shadow[word] !== image[word]) begin
        fail($sformatf("shadow of word %02h is %08h, expected %08h", word, shadow[word], image[word]));
      end
    end
    checks++;
  endtask

  // TESTS
  initial begin
    logic [31:0] value;
    int          word;
    int          order;

    for (int w = 0; w < WORDS; w++) begin
      writable[w] = '0;
    end
    writable['h04] = 32'h0000_000F;
    writable['h08] = 32'h000F_3F7F;
    writable['h09] = 32'h0000_03FF;
    writable['h0A] = 32'h0000_FF0F;
    writable['h0B] = 32'h0000_FFFF;
    writable['h0C] = 32'h0000_000F;
    for (int c = 0; c < 7; c++) begin
      counters[c] = 16'($urandom);
    end
    image_reset();

    repeat (16) @(posedge cfg_clk);
    core_rst_n <= 1'b1;
    rst_n <= 1'b1;

    // reset values, read in the first cycle after the reset
    check_all("reset values");

    // every writable register with random data, strobes and channel order
    for (int pass = 0; pass < 400; pass++) begin
      word = $urandom_range(0, 'h18);
      order = $urandom_range(0, 2);
      response_delay = $urandom_range(0, 2);
      axi_write(12'(word * 4), $urandom, 4'($urandom), order);
      if (word != 1) begin
        check_read(12'(word * 4), "after a write");
      end
      check_outputs("after a write");
    end
    response_delay = 0;

    // strobes of zero, read-only and unmapped writes
    for (word = 0; word <= 'h18; word++) begin
      axi_write(12'(word * 4), 32'hFFFF_FFFF, 4'h0, 0);
    end
    axi_write(12'h000, 32'h0, 4'hF, 0);
    axi_write(12'h040, 32'h0, 4'hF, 0);
    axi_write(12'h400, 32'hFFFF_FFFF, 4'hF, 0);
    axi_write(12'h0D0, 32'hFFFF_FFFF, 4'hF, 0);
    check_all("ignored writes");

    // counters and status from the core
    for (int pass = 0; pass < 8; pass++) begin
      for (int c = 0; c < 7; c++) begin
        counters[c] = 16'($urandom);
      end
      status_busy = 1'($urandom);
      status_subframe_number = 4'($urandom_range(0, 9));
      for (word = 'h10; word <= 'h16; word++) begin
        check_read(12'(word * 4), "counters");
      end
      check_read(12'h008, "status");
    end

    // a read and a write of one register accepted in the same cycle
    for (int pass = 0; pass < 6; pass++) begin
      logic [31:0] old_value;
      word = (pass % 2 == 0) ? 'h0B : 'h09;
      old_value = expected_value(word);
      fork
        axi_write(12'(word * 4), $urandom, 4'hF, 0);
        axi_read(12'(word * 4), value);
      join
      if (value !== old_value) begin
        fail($sformatf("read beside a write gave %08h, expected the old %08h", value, old_value));
      end
      check_read(12'(word * 4), "after the meeting write");
      checks++;
    end

    // interrupts: events, enables, clears and a clear against a new event
    axi_write(12'h010, 32'hF, 4'h1, 0);
    for (int bit_number = 0; bit_number < 4; bit_number++) begin
      core_event(bit_number);
      repeat (3) @(posedge cfg_clk);
      check_read(12'h00C, "event");
      if (!irq) begin
        fail("irq low with an enabled event");
      end
      axi_write(12'h00C, 32'(1 << bit_number), 4'h1, 0);
      check_read(12'h00C, "cleared");
    end
    for (int bit_number = 0; bit_number < 4; bit_number++) begin
      core_event(bit_number);
      repeat (3) @(posedge cfg_clk);
      fork
        axi_write(12'h00C, 32'hF, 4'h1, 0);
        begin
          // flip at the core edge inside the cycle before the write's edge
          @(posedge cfg_clk iff (awvalid && awready && wvalid && wready));
          @(negedge core_clk);
          @(posedge core_clk);
          event_toggle[bit_number] <= !event_toggle[bit_number];
        end
      join
      check_read(12'h00C, "clear against an event");
      if (dut.irq_status[bit_number] !== 1'b1) begin
        fail($sformatf("IRQ_STATUS bit %0d lost against a clear", bit_number));
      end
      axi_write(12'h00C, 32'hF, 4'h1, 0);
      check_read(12'h00C, "cleared again");
    end
    for (int pass = 0; pass < 40; pass++) begin
      if ($urandom_range(0, 1)) begin
        core_event($urandom_range(0, 3));
      end
      if ($urandom_range(0, 3) == 0) begin
        axi_write(12'h010, $urandom, 4'h1, 0);
      end
      if ($urandom_range(0, 3) == 0) begin
        axi_write(12'h00C, $urandom, 4'($urandom), 0);
      end
      check_read(12'h00C, "random interrupts");
    end

    // commit and pending
    axi_write(12'h020, $urandom, 4'hF, 0);
    axi_write(12'h004, 32'h1, 4'h1, 0);
    check_read(12'h004, "pending after a commit");
    check_read(12'h008, "status after a commit");
    core_subframe_start();
    repeat (4) @(posedge cfg_clk);
    check_read(12'h004, "pending after the load");
    for (int w = 8; w <= 'h0C; w++) begin
      if (shadow[w] !== image[w]) begin
        fail($sformatf("shadow of word %02h is %08h, expected %08h", w, shadow[w], image[w]));
      end
    end

    // two commits before one start give one load of the later values
    begin
      int loads_before;
      loads_before = loads;
      axi_write(12'h028, $urandom, 4'hF, 0);
      axi_write(12'h004, 32'h1, 4'h1, 0);
      axi_write(12'h02C, $urandom, 4'hF, 0);
      axi_write(12'h004, 32'h1, 4'h1, 0);
      check_read(12'h004, "pending after two commits");
      core_subframe_start();
      repeat (4) @(posedge cfg_clk);
      check_read(12'h004, "pending after one load");
      if (loads - loads_before != 1) begin
        fail($sformatf("%0d loads for two commits", loads - loads_before));
      end
      for (int w = 8; w <= 'h0C; w++) begin
        if (shadow[w] !== image[w]) begin
          fail($sformatf("shadow of word %02h is %08h, expected %08h", w, shadow[w], image[w]));
        end
      end
    end

    // a commit at every distance from the subframe start, with and without an
    // earlier commit still pending
    for (int offset = -6; offset <= 6; offset++) begin
      commit_against_start(offset, 1'b0);
      commit_against_start(offset, 1'b1);
    end

    // configuration reset in mid-transaction, with a commit pending
    axi_write(12'h004, 32'h1, 4'h1, 0);
    fork
      begin
        awaddr <= 12'h024;
        awvalid <= 1'b1;
        wdata <= 32'h155;
        wstrb <= 4'hF;
        wvalid <= 1'b1;
        @(posedge cfg_clk);
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        araddr <= 12'h000;
        arvalid <= 1'b1;
        @(posedge cfg_clk);
        arvalid <= 1'b0;
      end
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        rst_n <= 1'b0;
      end
    join
    value = {31'd0, commit_toggle};
    repeat (16) @(posedge cfg_clk);
    if (commit_toggle !== value[0] || commit_toggle === commit_done_toggle) begin
      fail("the configuration reset withdrew a pending commit");
    end
    image_reset();
    if (irq !== 1'b0) begin
      fail("irq high after the configuration reset");
    end

    // a write and a read offered from the first cycle after the release,
    // taken in the second, once the readies have risen
    rst_n <= 1'b1;
    awaddr <= 12'h02C;
    awvalid <= 1'b1;
    wdata <= 32'h0000_1234;
    wstrb <= 4'hF;
    wvalid <= 1'b1;
    araddr <= 12'h02C;
    arvalid <= 1'b1;
    @(posedge cfg_clk);
    if (awready || wready || arready) begin
      fail("a ready high in the first cycle after the configuration reset");
    end
    @(posedge cfg_clk);
    if (!awready || !wready || !arready) begin
      fail("first request after the configuration reset not taken in the second cycle");
    end
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    rready <= 1'b1;
    bready <= 1'b1;
    fork
      begin
        @(posedge cfg_clk iff rvalid);
        if (rdata !== 32'h0000_877D) begin
          fail($sformatf("first read after the configuration reset gave %08h", rdata));
        end
        rready <= 1'b0;
      end
      begin
        @(posedge cfg_clk iff bvalid);
        bready <= 1'b0;
      end
    join
    image['h0B] = 32'h0000_1234;
    check_all("after the configuration reset");
    core_subframe_start();

    // core reset alone: registers stay, toggles that fall are no events
    axi_write(12'h00C, 32'hF, 4'h1, 0);
    event_toggle <= 4'b1111;
    repeat (3) @(posedge cfg_clk);
    axi_write(12'h00C, 32'hF, 4'h1, 0);
    axi_write(12'h004, 32'h1, 4'h1, 0);
    check_read(12'h004, "pending before the core reset");
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    @(posedge core_clk);
    event_toggle <= 4'b0000;
    repeat (16) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge cfg_clk);
    check_all("after the core reset");
    if (commit_toggle !== commit_done_toggle) begin
      fail("a commit is still pending after the core reset");
    end
    if (dut.irq_status !== 4'd0) begin
      fail("the core reset set interrupt bits");
    end
    core_event(2);
    repeat (3) @(posedge cfg_clk);
    check_read(12'h00C, "event after the core reset");

    $display("regs: %0d checks, %0d shadow loads", checks, loads);
    if (errors == 0) begin
      $display("TB PASS tb_slrx_regs");
    end else begin
      $display("TB FAIL tb_slrx_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $finish;
  end

endmodule
