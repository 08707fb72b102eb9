module slrx_tb;

  // REGISTER MAP
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] COMMIT         = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] POOL           = 12'h020;
  localparam logic [11:0] CANDIDATES     = 12'h024;
  localparam logic [11:0] CFAR           = 12'h028;
  localparam logic [11:0] SCALING        = 12'h02C;
  localparam logic [11:0] SUBFRAME       = 12'h030;
  localparam logic [11:0] SUBFRAMES      = 12'h040;
  localparam logic [11:0] CFAR_PASSES    = 12'h044;
  localparam logic [11:0] SCI_OK         = 12'h048;
  localparam logic [11:0] SCI_FAILED     = 12'h04C;
  localparam logic [11:0] ABORTS         = 12'h050;
  localparam logic [11:0] FRAMING_ERRORS = 12'h054;
  localparam logic [11:0] PSSCH_OVERLAPS = 12'h058;

  localparam logic [31:0] IRQ_DONE    = 32'h1;
  localparam logic [31:0] IRQ_SCI     = 32'h2;
  localparam logic [31:0] IRQ_ABORT   = 32'h4;
  localparam logic [31:0] IRQ_FRAMING = 32'h8;
  localparam logic [31:0] IRQ_ALL     = 32'hF;

  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  // STREAM TIMING
  localparam int BEATS = 600;
  localparam int SYMBOL_GAP = 600;        // idle cycles between symbols, 1,200 from start to start
  localparam int SUBFRAME_GAP = 1800;     // the gap symbol and some margin
  localparam int RESET_CYCLES = 20;       // of the reset's own clock, at least 16
  localparam int RELEASE_EDGES = 4;       // synchronizer, ready register, first cycle with ready high

  // CLOCKS
  // Both clocks change in one process, so their rising edges fall in the same
  // evaluation and no register of one domain sees the other's edge early.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   edge_count = 0;       // core_clk rising edges, cfg_clk rises at the odd ones
  real  period_ns = 0.941176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941176;
    end
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      core_clk = 1'b1;
      cfg_clk = edge_count[0];
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // DEVICE UNDER TEST
  logic [63:0] fft_tdata;
  logic        fft_tvalid;
  logic        fft_tready;
  logic        fft_tlast;
  logic        fft_tuser;
  logic [47:0] llr_tdata;
  logic        llr_tvalid;
  logic        llr_tready;
  logic        llr_tlast;
  logic [7:0]  llr_tuser;
  logic [63:0] sci_tdata;
  logic        sci_tvalid;
  logic        sci_tready;
  logic        sci_tlast;
  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic        cfg_irq;
  logic [7:0]  scan_out;

  slrx dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .s_axis_fft_tdata  (fft_tdata),
    .s_axis_fft_tvalid (fft_tvalid),
    .s_axis_fft_tready (fft_tready),
    .s_axis_fft_tlast  (fft_tlast),
    .s_axis_fft_tuser  (fft_tuser),
    .m_axis_llr_tdata  (llr_tdata),
    .m_axis_llr_tvalid (llr_tvalid),
    .m_axis_llr_tready (llr_tready),
    .m_axis_llr_tlast  (llr_tlast),
    .m_axis_llr_tuser  (llr_tuser),
    .m_axis_sci_tdata  (sci_tdata),
    .m_axis_sci_tvalid (sci_tvalid),
    .m_axis_sci_tready (sci_tready),
    .m_axis_sci_tlast  (sci_tlast),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .cfg_irq           (cfg_irq),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // DRIVERS AND MONITORS
  slrx_tb_fft u_fft (
    .clk        (core_clk),
    .edge_count (edge_count),
    .tdata      (fft_tdata),
    .tvalid     (fft_tvalid),
    .tready     (fft_tready),
    .tlast      (fft_tlast),
    .tuser      (fft_tuser)
  );

  slrx_tb_sink #(.NAME("LLR stream"), .DATA_W(48), .USER_W(8)) u_llr (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .edge_count (edge_count),
    .tdata      (llr_tdata),
    .tvalid     (llr_tvalid),
    .tready     (llr_tready),
    .tlast      (llr_tlast),
    .tuser      (llr_tuser)
  );

  slrx_tb_sink #(.NAME("SCI stream"), .DATA_W(64), .USER_W(1)) u_sci (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .edge_count (edge_count),
    .tdata      (sci_tdata),
    .tvalid     (sci_tvalid),
    .tready     (sci_tready),
    .tlast      (sci_tlast),
    .tuser      (1'b0)
  );

  slrx_tb_axil u_axil (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .edge_count (edge_count),
    .awaddr     (awaddr),
    .awvalid    (awvalid),
    .awready    (awready),
    .wdata      (wdata),
    .wstrb      (wstrb),
    .wvalid     (wvalid),
    .wready     (wready),
    .bresp      (bresp),
    .bvalid     (bvalid),
    .bready     (bready),
    .araddr     (araddr),
    .arvalid    (arvalid),
    .arready    (arready),
    .rdata      (rdata),
    .rresp      (rresp),
    .rvalid     (rvalid),
    .rready     (rready)
  );

  slrx_tb_ports u_ports (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .fft_tready (fft_tready),
    .llr_tdata  (llr_tdata),
    .llr_tvalid (llr_tvalid),
    .llr_tlast  (llr_tlast),
    .llr_tuser  (llr_tuser),
    .sci_tdata  (sci_tdata),
    .sci_tvalid (sci_tvalid),
    .sci_tlast  (sci_tlast),
    .awready    (awready),
    .wready     (wready),
    .bresp      (bresp),
    .bvalid     (bvalid),
    .arready    (arready),
    .rdata      (rdata),
    .rresp      (rresp),
    .rvalid     (rvalid),
    .cfg_irq    (cfg_irq)
  );

  // EDGES OF REGISTERED OUTPUTS
  // Sampled in the middle of each core cycle, so a change is dated to the edge
  // that began the cycle.
  int irq_rise_edge = 0;
  int irq_fall_edge = 0;
  int irq_rises = 0;
  int irq_falls = 0;
  int bvalid_rise_edge = 0;
  int sci_rise_edge = 0;
  logic irq_before = 1'b0;
  logic bvalid_before = 1'b0;
  logic sci_before = 1'b0;

  always @(negedge core_clk) begin
    if (cfg_irq === 1'b1 && irq_before !== 1'b1) begin
      irq_rise_edge = edge_count;
      irq_rises++;
    end
    if (cfg_irq === 1'b0 && irq_before === 1'b1) begin
      irq_fall_edge = edge_count;
      irq_falls++;
    end
    if (bvalid === 1'b1 && bvalid_before !== 1'b1) begin
      bvalid_rise_edge = edge_count;
    end
    if (sci_tvalid === 1'b1 && sci_before !== 1'b1) begin
      sci_rise_edge = edge_count;
    end
    irq_before = cfg_irq;
    bvalid_before = bvalid;
    sci_before = sci_tvalid;
  end

  // ERRORS AND WATCHDOG
  int errors = 0;
  int watchdog_edges = 200000;
  int lanes = 2;
  string test = "";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_llr.errors + u_sci.errors + u_axil.errors + u_ports.errors;
  endfunction

  task automatic finish_run();
    int total;

    total = total_errors();
    $display("%s: %0d core cycles, %0d LLR beats, %0d SCI beats, %0d FFT beats, %0d errors",
             test, edge_count, u_llr.received, u_sci.received, u_fft.beats_taken, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;

    // The caller stops here, so nothing prints after the verdict.
    forever begin
      @(posedge core_clk);
    end
  endtask

  always @(posedge core_clk) begin
    if (edge_count > watchdog_edges) begin
      $display("ERROR %0t: watchdog, %s still running after %0d core cycles (limit for LANES %0d) with %0d LLR and %0d SCI beats to come",
               $realtime, test, watchdog_edges, lanes, u_llr.pending(), u_sci.pending());
      $display("BENCH FAIL");
      $finish;
      forever begin
        @(posedge core_clk);
      end
    end
  end

  // WAITING
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic wait_until_edge(input int target);
    while (edge_count < target) begin
      @(posedge core_clk);
    end
  endtask

  function automatic int cfg_edges_between(input int from_edge, input int to_edge);
    int count;

    count = 0;
    for (int e = from_edge + 1; e <= to_edge; e++) begin
      count += e % 2;
    end
    return count;
  endfunction

  task automatic wait_outputs(input int limit, input string what);
    int start;

    start = edge_count;
    while (u_llr.pending() + u_sci.pending() > 0) begin
      @(posedge core_clk);
      if (edge_count - start > limit) begin
        fail($sformatf("%s: %0d LLR and %0d SCI beats missing after %0d cycles",
                       what, u_llr.pending(), u_sci.pending(), limit));
        u_llr.clear();
        u_sci.clear();
        return;
      end
    end
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = TOGETHER);
    bit done;

    u_axil.write(address, data, strobe, order, done);
    if (!done) begin
      fail($sformatf("write of %h to 0x%03h did not complete", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;

    u_axil.read(address, data, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h did not complete", address));
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;

    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic check_reset_values(input bit with_core, input bit commit_pending = 1'b0);
    reg_check(ID, 32'h534C_5258);
    reg_check(COMMIT, {31'h0, commit_pending});
    reg_check(IRQ_STATUS, 32'h0);
    reg_check(IRQ_ENABLE, 32'h0);
    reg_check(POOL, 32'h000A_0500);
    reg_check(CANDIDATES, 32'h0);
    reg_check(CFAR, 32'h0000_8007);
    reg_check(SCALING, 32'h0000_877D);
    reg_check(SUBFRAME, 32'h0);
    if (with_core) begin
      reg_check(STATUS, 32'h0);
      for (logic [11:0] address = SUBFRAMES; address <= PSSCH_OVERLAPS; address += 12'h4) begin
        reg_check(address, 32'h0);
      end
    end
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high after reset");
    end
  endtask

  // RESET CONTROL
  // Resets are asserted and released in the middle of a core cycle, as an
  // asynchronous source would. release_edge is the edge before the release.
  int core_release_edge = 0;
  int cfg_release_edge = 0;

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = edge_count;
  endtask

  task automatic assert_cfg_reset();
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
  endtask

  task automatic release_cfg_reset();
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    cfg_release_edge = edge_count;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cfg(RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_release_edge = edge_count;
    cfg_release_edge = edge_count;
    wait_core(RELEASE_EDGES);
    @(negedge core_clk);
    if (fft_tready !== 1'b1) begin
      fail("FFT tready not high in the first cycle after reset");
    end
  endtask

  // CASE FILES
  string       cases = "tests/cases";
  string       case_name = "";
  logic [31:0] case_counts [0:5];
  logic [63:0] case_symbols [0:255];
  logic [55:0] case_writes [0:255];
  logic [63:0] case_sci [0:255];
  logic [59:0] case_llr [0:32767];
  logic [47:0] case_counters [0:15];
  int          symbol_count;
  int          write_count;
  int          sci_count;
  int          llr_count;
  int          counter_count;
  int          measured_subframe;

  task automatic load_case(input string name);
    string folder;

    case_name = name;
    folder = {cases, "/", name};
    for (int i = 0; i < 6; i++) begin
      case_counts[i] = '0;
    end
    $readmemh({folder, "/case.hex"}, case_counts);
    symbol_count = case_counts[0];
    write_count = case_counts[1];
    sci_count = case_counts[2];
    llr_count = case_counts[3];
    counter_count = case_counts[4];
    measured_subframe = (case_counts[5] == 32'hFFFF) ? -1 : int'(case_counts[5]);
    if (symbol_count == 0 || symbol_count > 256 || write_count > 256 || sci_count > 256
        || llr_count > 32768 || counter_count > 16) begin
      fail($sformatf("case %s cannot be read from %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "/symbols.hex"}, case_symbols, 0, symbol_count - 1);
    $readmemh({folder, "/registers.hex"}, case_writes, 0, write_count - 1);
    if (sci_count > 0) begin
      $readmemh({folder, "/sci.hex"}, case_sci, 0, sci_count - 1);
    end
    if (llr_count > 0) begin
      $readmemh({folder, "/llr.hex"}, case_llr, 0, llr_count - 1);
    end
    $readmemh({folder, "/counters.hex"}, case_counters, 0, counter_count - 1);
    u_fft.load({cases, "/samples.hex"});
    $display("case %s: %0d symbols, %0d writes, %0d SCI beats, %0d LLR beats",
             name, symbol_count, write_count, sci_count, llr_count);
  endtask

  task automatic expect_case_outputs(input int tag);
    for (int i = 0; i < sci_count; i++) begin
      u_sci.push({1'b1, 1'b0, case_sci[i]}, tag);
    end
    for (int i = 0; i < llr_count; i++) begin
      u_llr.push({case_llr[i][59:56] != 4'h0, case_llr[i][55:48], case_llr[i][47:0]}, tag);
    end
  endtask

  // The last value that group 0 of the case writes to a register.
  function automatic logic [31:0] case_register(input logic [11:0] address);
    logic [31:0] value;

    value = 'x;
    for (int i = 0; i < write_count; i++) begin
      if (case_writes[i][55:48] == 8'd0 && case_writes[i][43:32] == address) begin
        value = case_writes[i][31:0];
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] case_counter(input logic [11:0] address);
    for (int i = 0; i < counter_count; i++) begin
      if (case_counters[i][43:32] == address) begin
        return case_counters[i][31:0];
      end
    end
    return 'x;
  endfunction

  task automatic configure(input int group);
    for (int i = 0; i < write_count; i++) begin
      if (int'(case_writes[i][55:48]) == group) begin
        reg_write(case_writes[i][43:32], case_writes[i][31:0], 4'hF, i % 3);
      end
    end
  endtask

  // One configuration group at a time is written in the background while the
  // symbols go on.
  int configure_request = -1;
  bit configure_busy = 1'b0;

  always begin
    wait (configure_request >= 0);
    configure_busy = 1'b1;
    configure(configure_request);
    configure_request = -1;
    configure_busy = 1'b0;
  end

  task automatic send_case_symbol(input int index, input int idle, input bit start);
    wait_core(idle);
    u_fft.send(int'(case_symbols[index][39:20]), int'(case_symbols[index][19:8]), start);
  endtask

  task automatic send_case_subframe(input int idle, input int first_symbol = 0, input int last_symbol = 12);
    for (int k = first_symbol; k <= last_symbol; k++) begin
      send_case_symbol(k, (k == first_symbol) ? idle : SYMBOL_GAP, k == 0);
    end
  endtask

  // COUNTERS, STATUS AND INTERRUPTS
  task automatic check_counters(input logic [31:0] subframes, input logic [31:0] framing_errors = 32'h0);
    reg_check(SUBFRAMES, subframes);
    reg_check(CFAR_PASSES, case_counter(CFAR_PASSES));
    reg_check(SCI_OK, case_counter(SCI_OK));
    reg_check(SCI_FAILED, case_counter(SCI_FAILED));
    reg_check(ABORTS, case_counter(ABORTS));
    reg_check(FRAMING_ERRORS, framing_errors);
    reg_check(PSSCH_OVERLAPS, case_counter(PSSCH_OVERLAPS));
  endtask

  // Reads IRQ_STATUS, checks cfg_irq against the enables, clears the bits
  // and sees cfg_irq fall.
  task automatic check_and_clear_interrupts(input logic [31:0] expected, input logic [31:0] enable);
    logic [31:0] data;

    reg_read(IRQ_STATUS, data);
    if (data !== expected) begin
      fail($sformatf("IRQ_STATUS reads %h, expected %h", data, expected));
    end
    if (cfg_irq !== ((expected & enable) != 0)) begin
      fail($sformatf("cfg_irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", cfg_irq, data, enable));
    end
    reg_write(IRQ_STATUS, data);
    reg_check(IRQ_STATUS, 32'h0);
    wait_cfg(2);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq stays high after IRQ_STATUS was cleared");
    end
  endtask

  task automatic check_idle_status(input logic [3:0] subframe_number, input string what);
    logic [31:0] data;

    reg_read(STATUS, data);
    if (data[1:0] !== 2'b00 || data[7:4] !== subframe_number) begin
      fail($sformatf("%s: STATUS %h, expected no commit pending, no subframe in process, subframe number %0d",
                     what, data, subframe_number));
    end
  endtask

  // CASE PLAYER
  // Plays every symbol of a case with its idle cycles and LLR tready level,
  // writes each configuration group after the first beat of the subframe
  // before it, and checks outputs, counters, interrupts and status.
  real symbol_start_ns [0:7][0:15];
  int  bound_start_edge = 0;
  real bound_start_ns = 0.0;

  task automatic play_case();
    int          subframe;
    int          symbol;
    logic [63:0] line;
    logic [31:0] expected_irq;
    logic [31:0] last_subframe_number;

    reg_write(IRQ_ENABLE, IRQ_ALL);
    configure(0);
    expect_case_outputs(0);

    subframe = -1;
    symbol = 0;
    for (int s = 0; s < symbol_count; s++) begin
      line = case_symbols[s];
      u_llr.level = (line[3:0] != 4'h0);
      wait_core(int'(line[63:40]));
      if (line[7:4] != 4'h0) begin
        subframe++;
        symbol = 0;
      end
      u_fft.send(int'(line[39:20]), int'(line[19:8]), line[7:4] != 4'h0);
      if (subframe < 8 && symbol < 16) begin
        symbol_start_ns[subframe][symbol] = u_fft.first_taken_ns;
      end
      if (subframe == measured_subframe && symbol == 12) begin
        bound_start_edge = u_fft.last_taken_edge;
        bound_start_ns = u_fft.last_taken_ns;
      end
      if (line[7:4] != 4'h0) begin
        wait (!configure_busy && configure_request < 0);
        configure_request = subframe + 1;
      end
      symbol++;
    end
    u_llr.level = 1'b1;
    wait (!configure_busy && configure_request < 0);

    wait_outputs(60000, case_name);
    wait_core(SYMBOL_GAP);

    last_subframe_number = 'x;
    for (int i = 0; i < write_count; i++) begin
      if (case_writes[i][43:32] == SUBFRAME) begin
        last_subframe_number = case_writes[i][31:0];
      end
    end
    check_idle_status(last_subframe_number[3:0], case_name);
    for (int i = 0; i < counter_count; i++) begin
      reg_check(case_counters[i][43:32], case_counters[i][31:0]);
    end
    expected_irq = IRQ_DONE;
    if (case_counter(SCI_OK) != 0) begin
      expected_irq |= IRQ_SCI;
    end
    if (case_counter(ABORTS) != 0) begin
      expected_irq |= IRQ_ABORT;
    end
    if (case_counter(FRAMING_ERRORS) != 0) begin
      expected_irq |= IRQ_FRAMING;
    end
    check_and_clear_interrupts(expected_irq, IRQ_ALL);
  endtask

  // TESTS

  task automatic test_workload();
    int  last_edge;
    real last_ns;

    load_case("workload");
    play_case();
    if (u_llr.last_edge > u_sci.last_edge) begin
      last_edge = u_llr.last_edge;
      last_ns = u_llr.last_ns;
    end else begin
      last_edge = u_sci.last_edge;
      last_ns = u_sci.last_ns;
    end
    $display("FIGURE subframe_cycles %0d", last_edge - bound_start_edge);
    $display("FIGURE idle_from_ns %0d", $rtoi(symbol_start_ns[0][2]));
    $display("FIGURE idle_to_ns %0d", $rtoi(symbol_start_ns[0][12]));
    $display("FIGURE load_from_ns %0d", $rtoi(bound_start_ns));
    $display("FIGURE load_to_ns %0d", $rtoi(last_ns) + 1);
  endtask

  // Read-only and unmapped words, field masks and byte strobes, before any
  // commit so that the core sees none of it.
  task automatic test_register_access();
    reg_write(ID, 32'h0, 4'hF, TOGETHER);
    reg_check(ID, 32'h534C_5258);
    reg_write(12'h0FC, 32'hFFFF_FFFF, 4'hF, ADDRESS_FIRST);
    reg_check(12'h0FC, 32'h0);
    reg_write(SUBFRAMES, 32'h1234, 4'hF, DATA_FIRST);
    reg_check(SUBFRAMES, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFF, 4'hF, TOGETHER);
    reg_check(STATUS, 32'h0);
    reg_check(12'h014, 32'h0);
    reg_check(12'hFFC, 32'h0);

    reg_write(POOL, 32'hFFFF_FFFF, 4'hF, DATA_FIRST);
    reg_check(POOL, 32'h000F_3F7F);
    reg_write(CANDIDATES, 32'hFFFF_FFFF, 4'hF, ADDRESS_FIRST);
    reg_check(CANDIDATES, 32'h0000_03FF);
    reg_write(CFAR, 32'hFFFF_FFFF);
    reg_check(CFAR, 32'h0000_FF0F);
    reg_write(SCALING, 32'hFFFF_FFFF);
    reg_check(SCALING, 32'h0000_FFFF);
    reg_write(SUBFRAME, 32'hFFFF_FFFF);
    reg_check(SUBFRAME, 32'h0000_000F);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(IRQ_ENABLE, 32'h0000_000F);

    for (int r = 0; r < 6; r++) begin
      logic [11:0] address;
      logic [31:0] mask;
      logic [31:0] expected;

      case (r)
        0: begin address = POOL; mask = 32'h000F_3F7F; end
        1: begin address = CANDIDATES; mask = 32'h0000_03FF; end
        2: begin address = CFAR; mask = 32'h0000_FF0F; end
        3: begin address = SCALING; mask = 32'h0000_FFFF; end
        4: begin address = SUBFRAME; mask = 32'h0000_000F; end
        default: begin address = IRQ_ENABLE; mask = 32'h0000_000F; end
      endcase
      reg_write(address, 32'h0);
      reg_check(address, 32'h0);
      expected = 32'h0;
      for (int b = 0; b < 4; b++) begin
        reg_write(address, 32'hFFFF_FFFF, 4'(1 << b), b % 3);
        expected |= mask & (32'hFF << (8 * b));
        reg_check(address, expected);
      end
    end
    reg_write(COMMIT, 32'h1, 4'b0000);
    reg_check(COMMIT, 32'h0);
    reg_write(COMMIT, 32'hFFFF_FFFE);
    reg_check(COMMIT, 32'h0);

    reg_write(SCALING, 32'h0000_0000, 4'b0001, TOGETHER);
    reg_check(SCALING, 32'h0000_FF00);
    reg_write(SCALING, 32'h1234_5678, 4'b0010, ADDRESS_FIRST);
    reg_check(SCALING, 32'h0000_5600);
    reg_write(POOL, 32'h0005_0000, 4'b0100, DATA_FIRST);
    reg_check(POOL, 32'h0005_3F7F);
    reg_write(CANDIDATES, 32'h0, 4'b0000);
    reg_check(CANDIDATES, 32'h0000_03FF);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(IRQ_STATUS, 32'h0);
    reg_check(COMMIT, 32'h0);
    reg_check(STATUS, 32'h0);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high with IRQ_STATUS clear");
    end
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // CORE RESET
  // Subframe 0 is cut by a core reset during its PSCCH work, subframe 2 by
  // one during its LLR stream. Each next subframe starts with a beat in the
  // first cycle after the release and runs with the reset shadows, since the
  // reset withdraws a commit. The subframe after it is committed and exact.
  // Subframe 3 ends early, so subframe 4 also aborts a subframe that has no
  // packet open.
  task automatic core_reset_with_first_beat(input int cut_tag, input int last_symbol, input string what);
    bit          first_sent;
    int          dropped;
    logic [31:0] data;

    assert_core_reset();
    wait_core(2);
    dropped = u_llr.drop(cut_tag) + u_sci.drop(cut_tag);
    if (cut_tag >= 0 && dropped == 0) begin
      fail($sformatf("%s: no output beat left to cut", what));
    end
    $display("%s: %0d expected beats cut", what, dropped);
    reg_write(COMMIT, 32'h1);
    reg_check(COMMIT, 32'h0);
    reg_check(STATUS, 32'h0, 32'h1);
    reg_check(SUBFRAMES, 32'h0);
    reg_check(POOL, case_register(POOL));
    reg_check(CANDIDATES, case_register(CANDIDATES));

    // Symbol 0 is one word group long, so its power is far below that of
    // symbol 1 and the symbol-0 gain saturates.
    first_sent = 1'b0;
    fork
      begin
        u_fft.send(int'(case_symbols[0][39:20]), 8, 1'b1);
        first_sent = 1'b1;
      end
    join_none
    wait_core(RESET_CYCLES);
    release_core_reset();

    reg_read(SCALING, data);
    if (data !== case_register(SCALING)) begin
      fail($sformatf("%s: SCALING reads %h in the first cycle after the core reset", what, data));
    end
    if (cfg_edges_between(core_release_edge, u_axil.read_taken_edge) > RELEASE_EDGES) begin
      fail($sformatf("%s: register read taken %0d cfg_clk edges after the core reset", what,
                     cfg_edges_between(core_release_edge, u_axil.read_taken_edge)));
    end
    wait (first_sent);
    if (u_fft.first_taken_edge - core_release_edge > RELEASE_EDGES) begin
      fail($sformatf("%s: first FFT beat taken %0d cycles after the core reset", what,
                     u_fft.first_taken_edge - core_release_edge));
    end
    $display("%s: first FFT beat taken %0d core cycles, register read %0d cfg_clk cycles after the release",
             what, u_fft.first_taken_edge - core_release_edge,
             cfg_edges_between(core_release_edge, u_axil.read_taken_edge));

    reg_check(SUBFRAMES, 32'h1);
    reg_check(STATUS, 32'h2, 32'h3);
    reg_write(COMMIT, 32'h1);
    reg_check(STATUS, 32'h3, 32'h3);
    send_case_subframe(SYMBOL_GAP, 1, last_symbol);
    if (last_symbol == 12) begin
      wait_core(SUBFRAME_GAP);
    end
  endtask

  task automatic test_core_reset();
    int llr_before;

    load_case("two_ues");
    reg_write(IRQ_ENABLE, IRQ_ALL);
    configure(0);

    // subframe 0, reset during PSCCH work
    send_case_subframe(16, 0, 5);
    wait_core(50);
    core_reset_with_first_beat(-1, 12, "reset during processing");

    // subframe 2, reset during the LLR stream
    expect_case_outputs(2);
    llr_before = u_llr.received;
    send_case_subframe(0);
    wait (u_llr.received >= llr_before + llr_count / 3);
    core_reset_with_first_beat(2, 6, "reset during the LLR stream");

    // subframe 4 aborts subframe 3, which has no packet open, and is exact
    expect_case_outputs(4);
    send_case_subframe(SYMBOL_GAP);
    wait_outputs(60000, "subframe after the core resets");
    wait_core(SYMBOL_GAP);
    check_idle_status(case_register(SUBFRAME), "after the core resets");

    reg_check(POOL, case_register(POOL));
    reg_check(CANDIDATES, case_register(CANDIDATES));
    reg_check(CFAR, case_register(CFAR));
    reg_check(SCALING, case_register(SCALING));
    reg_check(SUBFRAME, case_register(SUBFRAME));
    reg_check(IRQ_ENABLE, IRQ_ALL);
    reg_check(SUBFRAMES, 32'd2);
    reg_check(CFAR_PASSES, case_counter(CFAR_PASSES));
    reg_check(SCI_OK, case_counter(SCI_OK));
    reg_check(SCI_FAILED, case_counter(SCI_FAILED));
    reg_check(ABORTS, 32'd1);
    reg_check(FRAMING_ERRORS, 32'd1);
    check_and_clear_interrupts(IRQ_ALL, IRQ_ALL);
  endtask

  // CONFIGURATION RESET
  // Two resets of the register file alone, one while a write waits for its
  // response during the subframe's symbols, one while a read waits during its
  // LLR stream. The subframe goes on with its shadows and ends exact. A commit
  // pending at the second reset stays pending and loads the reset values.
  bit subframe_sent;

  task automatic cfg_reset_with_first_access(input bit write_first, input bit commit_pending, input string what);
    bit          done;
    logic [31:0] data;

    u_axil.hold_responses = 1'b1;
    fork
      begin
        if (write_first) begin
          u_axil.write(IRQ_ENABLE, 32'h3, 4'hF, TOGETHER, done);
        end else begin
          u_axil.read(STATUS, data, done);
        end
      end
    join_none
    wait_cfg(4);
    assert_cfg_reset();
    wait_cfg(RESET_CYCLES);
    u_axil.hold_responses = 1'b0;
    release_cfg_reset();

    if (write_first) begin
      reg_write(IRQ_ENABLE, IRQ_ALL);
      if (cfg_edges_between(cfg_release_edge, u_axil.write_taken_edge) > RELEASE_EDGES) begin
        fail($sformatf("%s: write taken %0d cfg_clk edges after the release", what,
                       cfg_edges_between(cfg_release_edge, u_axil.write_taken_edge)));
      end
      $display("%s: first write taken %0d cfg_clk cycles after the release", what,
               cfg_edges_between(cfg_release_edge, u_axil.write_taken_edge));
      reg_check(IRQ_ENABLE, IRQ_ALL);
      reg_write(IRQ_ENABLE, 32'h0);
    end else begin
      reg_read(ID, data);
      if (data !== 32'h534C_5258) begin
        fail($sformatf("%s: ID reads %h in the first cycle after the release", what, data));
      end
      if (cfg_edges_between(cfg_release_edge, u_axil.read_taken_edge) > RELEASE_EDGES) begin
        fail($sformatf("%s: read taken %0d cfg_clk edges after the release", what,
                       cfg_edges_between(cfg_release_edge, u_axil.read_taken_edge)));
      end
      $display("%s: first read taken %0d cfg_clk cycles after the release", what,
               cfg_edges_between(cfg_release_edge, u_axil.read_taken_edge));
    end
    check_reset_values(1'b0, commit_pending);
  endtask

  task automatic test_cfg_reset();
    load_case("two_ues");
    reg_write(IRQ_ENABLE, IRQ_ALL);
    configure(0);
    expect_case_outputs(0);

    subframe_sent = 1'b0;
    fork
      begin
        send_case_subframe(16);
        subframe_sent = 1'b1;
      end
    join_none

    wait (u_fft.beats_taken >= 4 * BEATS + BEATS / 2);
    cfg_reset_with_first_access(1'b1, 1'b0, "reset during the symbols");

    wait (u_llr.received >= 100);
    reg_write(COMMIT, 32'h1);
    cfg_reset_with_first_access(1'b0, 1'b1, "reset during the LLR stream");
    reg_write(IRQ_ENABLE, IRQ_ALL);

    wait (subframe_sent);
    wait_outputs(60000, "subframe across the configuration resets");
    wait_core(SYMBOL_GAP);

    // the commit pending at the reset loads the reset values, no candidate
    send_case_symbol(0, SUBFRAME_GAP, 1'b1);
    check_status(32'h02, 32'hF3, "subframe after a commit pending across the reset");
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_core(SUBFRAME_GAP);
    check_idle_status(4'h0, "after the configuration resets");
    check_counters(case_counter(SUBFRAMES) + 1);
    check_and_clear_interrupts(IRQ_DONE, IRQ_ALL);
  endtask

  // OVERRUN AND ABORTS
  // After the overrun case, subframe A is cut after symbol 5, during its
  // PSCCH work, and subframe B 600 cycles after its symbol 12, during SCI
  // decoding or PSSCH work. How far B got depends on the design's timing, so
  // its beats must only be a prefix of its expected ones, closed by an abort
  // beat if a packet was open. Subframe C is exact.
  task automatic counter_between(input logic [11:0] address, input logic [31:0] low, input logic [31:0] high);
    logic [31:0] data;

    reg_read(address, data);
    if (data < low || data > high) begin
      fail($sformatf("counter 0x%03h reads %0d, expected %0d to %0d", address, data, low, high));
    end
  endtask

  task automatic test_overrun();
    logic [31:0] subframes;
    logic [31:0] passes;
    logic [31:0] decoded;
    logic [31:0] aborts;
    int          llr_before;
    int          sci_before;
    int          dropped;

    load_case("overrun");
    play_case();

    load_case("two_ues");
    reg_read(SUBFRAMES, subframes);
    reg_read(CFAR_PASSES, passes);
    reg_read(SCI_OK, decoded);
    reg_read(ABORTS, aborts);
    configure(0);

    // A, cut during PSCCH work
    send_case_subframe(SUBFRAME_GAP, 0, 5);
    reg_write(COMMIT, 32'h1);

    // B, cut during SCI decoding
    expect_case_outputs(21);
    u_llr.abort_tag = 21;
    u_sci.abort_tag = 21;
    llr_before = u_llr.received;
    sci_before = u_sci.received;
    send_case_subframe(SYMBOL_GAP);
    reg_write(COMMIT, 32'h1);

    // C
    expect_case_outputs(22);
    send_case_symbol(0, SYMBOL_GAP, 1'b1);
    dropped = u_llr.end_abort() + u_sci.end_abort();
    $display("abort after symbol 12: %0d SCI and %0d LLR beats came, %0d expected beats cut",
             u_sci.received - sci_before, u_llr.received - llr_before, dropped);
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_outputs(60000, "subframe after two aborts");
    wait_core(SYMBOL_GAP);

    check_idle_status(case_register(SUBFRAME), "after two aborts");
    reg_check(SUBFRAMES, subframes + 3);
    reg_check(ABORTS, aborts + 2);
    counter_between(CFAR_PASSES, passes + 2 * case_counter(CFAR_PASSES), passes + 3 * case_counter(CFAR_PASSES));
    counter_between(SCI_OK, decoded + case_counter(SCI_OK), decoded + 2 * case_counter(SCI_OK));
    check_and_clear_interrupts(IRQ_DONE | IRQ_SCI | IRQ_ABORT, IRQ_ALL);
  endtask

  // ABORTS WHILE OUTPUTS FLOW
  // Subframe D is cut in the decode that follows its first SCI beat. E, the
  // biased_start case, then decodes one candidate whose CRC only just passes,
  // from the path metrics that the aborted decode left, so every metric must
  // be cleared at its start. F holds the last beat of its first packet with
  // tready low, and G's first beat aborts F in the cycle that tready returns:
  // that beat must come exactly once and no abort beat may follow it, since
  // the packet closed with it. Subframe G is exact.
  localparam int DECODE_OFFSET = 60;      // core cycles from D's first SCI beat to E's first beat
  // tready must return in the abort's own cycle, which comes STREAM_RELEASE
  // edges after the call that offers G's first beat. One edge earlier or later
  // the held beat is taken outside that cycle, and the case still passes but
  // no longer tests the port's abort with a beat taken.
  localparam int STREAM_RELEASE = 2;

  task automatic test_aborts_in_flight();
    logic [31:0] subframes;
    logic [31:0] aborts;
    logic [31:0] failed;
    int          llr_before;
    int          sci_before;
    int          dropped;
    int          first_packet;

    reg_read(SUBFRAMES, subframes);
    reg_read(ABORTS, aborts);

    // D
    load_case("two_ues");
    configure(0);
    expect_case_outputs(23);
    u_llr.abort_tag = 23;
    u_sci.abort_tag = 23;
    sci_before = u_sci.received;
    llr_before = u_llr.received;
    send_case_subframe(SYMBOL_GAP);
    load_case("biased_start");
    configure(0);
    wait (u_sci.received > sci_before);

    // E, whose first beat aborts D
    expect_case_outputs(24);
    send_case_symbol(0, DECODE_OFFSET, 1'b1);
    reg_read(SCI_FAILED, failed);
    dropped = u_llr.end_abort() + u_sci.end_abort();
    $display("abort in a decode: %0d SCI and %0d LLR beats came, %0d expected beats cut",
             u_sci.received - sci_before, u_llr.received - llr_before, dropped);
    if (u_llr.received != llr_before) begin
      fail("LLR beats came before the abort in a decode");
    end
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_outputs(30000, "decode after the abort in a decode");
    wait_core(SYMBOL_GAP);
    reg_check(SCI_FAILED, failed);
    check_idle_status(case_register(SUBFRAME), "after the decode after an abort");

    // F, the last beat of its first packet held
    load_case("two_ues");
    first_packet = 1;
    while (case_llr[first_packet - 1][59:56] == 4'h0) begin
      first_packet++;
    end
    configure(0);
    expect_case_outputs(25);
    u_llr.abort_tag = 25;
    u_sci.abort_tag = 25;
    sci_before = u_sci.received;
    llr_before = u_llr.received;
    send_case_subframe(0);
    configure(0);
    wait (u_llr.received >= llr_before + first_packet - 1);
    u_llr.level = 1'b0;

    // G, whose first beat aborts F in the cycle that tready returns
    expect_case_outputs(26);
    fork
      begin
        wait_core(STREAM_RELEASE);
        u_llr.level = 1'b1;
      end
    join_none
    send_case_symbol(0, 0, 1'b1);
    dropped = u_llr.end_abort() + u_sci.end_abort();
    $display("abort on a held last beat: %0d SCI and %0d LLR beats came, %0d expected beats cut",
             u_sci.received - sci_before, u_llr.received - llr_before, dropped);
    if (u_llr.received != llr_before + first_packet) begin
      fail($sformatf("%0d LLR beats came before the abort on a held last beat, expected %0d",
                     u_llr.received - llr_before, first_packet));
    end
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_outputs(60000, "subframe after the aborts in flight");
    wait_core(SYMBOL_GAP);

    check_idle_status(case_register(SUBFRAME), "after the aborts in flight");
    reg_check(SUBFRAMES, subframes + 4);
    reg_check(ABORTS, aborts + 2);
    check_and_clear_interrupts(IRQ_DONE | IRQ_SCI | IRQ_ABORT, IRQ_ALL);
  endtask

  // ABORTS WITH UNITS BUSY
  // Subframe H is cut halfway through the packet of its second PSSCH, while
  // the demapper reads the banks, so reads are still on their way when every
  // unit has gone idle. Subframe I is cut in the cycle that the combining of
  // its first PSSCH's first data symbol returns its gain sum, with no bank
  // access of a unit in flight, so only the unit's busy keeps the processing
  // clock running for that result. Subframe J is exact. Whether the
  // processing clock ran where it had to is judged by the gating check,
  // which also counts both kinds of cut.
  //
  // I's cut is dated from its last beat of symbol 12 by the schedule at
  // LANES = 2. A change of that schedule, or another LANES value, moves the
  // result away from the cut, and the run still passes but no longer holds a
  // result in the abort's cycle, which the gating check's count then shows.
  localparam int GAIN_CUT_OFFSET = 1460;    // core cycles from I's last beat of symbol 12 to J's first beat

  task automatic test_aborts_with_units_busy();
    logic [31:0] subframes;
    logic [31:0] passes;
    logic [31:0] decoded;
    logic [31:0] failed;
    logic [31:0] aborts;
    int          llr_before;
    int          sci_before;
    int          dropped;
    int          first_packet;
    int          symbol_end;

    reg_write(IRQ_ENABLE, IRQ_ALL);
    reg_read(SUBFRAMES, subframes);
    reg_read(CFAR_PASSES, passes);
    reg_read(SCI_OK, decoded);
    reg_read(SCI_FAILED, failed);
    reg_read(ABORTS, aborts);

    // H, cut in the demapper
    load_case("two_ues");
    first_packet = 1;
    while (case_llr[first_packet - 1][59:56] == 4'h0) begin
      first_packet++;
    end
    configure(0);
    expect_case_outputs(27);
    u_llr.abort_tag = 27;
    u_sci.abort_tag = 27;
    sci_before = u_sci.received;
    llr_before = u_llr.received;
    send_case_subframe(SUBFRAME_GAP);
    configure(0);
    wait (u_llr.received >= llr_before + (first_packet + llr_count) / 2);

    // I, whose first beat aborts H
    expect_case_outputs(28);
    send_case_symbol(0, 0, 1'b1);
    if (!u_llr.aborted) begin
      fail("no abort beat closed the packet cut in the demapper");
    end
    dropped = u_llr.end_abort() + u_sci.end_abort();
    $display("abort in the demapper: %0d SCI and %0d LLR beats came, %0d expected beats cut",
             u_sci.received - sci_before, u_llr.received - llr_before, dropped);
    check_status(32'h2, 32'h3, "after the abort in the demapper");
    reg_check(ABORTS, aborts + 1);
    check_and_clear_interrupts(IRQ_SCI | IRQ_ABORT, IRQ_ALL);
    configure(0);
    u_llr.abort_tag = 28;
    u_sci.abort_tag = 28;
    sci_before = u_sci.received;
    llr_before = u_llr.received;
    send_case_subframe(SYMBOL_GAP, 1, 12);
    symbol_end = u_fft.last_taken_edge;

    // J, whose first beat aborts I as its first gain sum returns
    wait_core(GAIN_CUT_OFFSET - 1);
    expect_case_outputs(29);
    send_case_symbol(0, 0, 1'b1);
    if (u_fft.first_taken_edge - symbol_end != GAIN_CUT_OFFSET) begin
      fail($sformatf("J's first beat came %0d cycles after I's last, expected %0d",
                     u_fft.first_taken_edge - symbol_end, GAIN_CUT_OFFSET));
    end
    dropped = u_llr.end_abort() + u_sci.end_abort();
    $display("abort at a gain sum: %0d SCI and %0d LLR beats came, %0d expected beats cut",
             u_sci.received - sci_before, u_llr.received - llr_before, dropped);
    if (u_llr.received != llr_before) begin
      fail("LLR beats came before the abort at a gain sum");
    end
    check_status(32'h2, 32'h3, "after the abort at a gain sum");
    reg_check(ABORTS, aborts + 2);
    check_and_clear_interrupts(IRQ_SCI | IRQ_ABORT, IRQ_ALL);
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_outputs(60000, "subframe after the aborts with units busy");
    wait_core(SYMBOL_GAP);

    check_idle_status(case_register(SUBFRAME), "after the aborts with units busy");
    reg_check(SUBFRAMES, subframes + 3);
    reg_check(CFAR_PASSES, passes + 3 * case_counter(CFAR_PASSES));
    reg_check(SCI_OK, decoded + 3 * case_counter(SCI_OK));
    reg_check(SCI_FAILED, failed + 3 * case_counter(SCI_FAILED));
    reg_check(ABORTS, aborts + 2);
    check_and_clear_interrupts(IRQ_DONE | IRQ_SCI, IRQ_ALL);
  endtask

  // SCI BEAT AT AN ABORT
  // The biased_start subframe has one SCI and no packet. Played from idle, it
  // dates the rise of the SCI valid from its last beat of symbol 12, edge T.
  // Three more copies are then each cut by the next one's first beat, taken
  // at T - 2, T - 1 and T. At T - 2 no beat may go out. At T - 1 a beat may go
  // out at T, and then SCI_OK and the SCI-found bit must count it. At T the
  // beat, the count and the bit are all required. The fifth subframe is exact.
  task automatic test_sci_at_abort();
    logic [31:0] subframes;
    logic [31:0] aborts;
    logic [31:0] decoded;
    logic [31:0] data;
    logic [31:0] status;
    int          delay;
    int          symbol_end;
    int          target;
    int          sci_received;
    int          came;

    load_case("biased_start");
    reg_write(IRQ_ENABLE, IRQ_ALL);
    reg_read(SUBFRAMES, subframes);
    reg_read(ABORTS, aborts);
    reg_read(SCI_OK, decoded);
    configure(0);

    // one subframe from idle dates T
    expect_case_outputs(30);
    send_case_subframe(SUBFRAME_GAP);
    symbol_end = u_fft.last_taken_edge;
    wait_outputs(30000, "SCI before the cuts");
    delay = sci_rise_edge - symbol_end;
    $display("SCI valid rises %0d cycles after the last beat of symbol 12", delay);
    wait_core(SYMBOL_GAP);
    reg_check(SCI_OK, decoded + 1);
    reg_read(SCI_OK, decoded);
    reg_write(IRQ_STATUS, IRQ_ALL);

    // copies cut by the next first beat at T - 2, T - 1 and T
    send_case_subframe(SUBFRAME_GAP);
    for (int offset = -2; offset <= 0; offset++) begin
      symbol_end = u_fft.last_taken_edge;
      target = symbol_end + delay + offset;
      expect_case_outputs(33 + offset);
      u_sci.abort_tag = 33 + offset;
      sci_received = u_sci.received;
      wait_until_edge(target - 1);
      send_case_symbol(0, 0, 1'b1);
      if (u_fft.first_taken_edge != target) begin
        fail($sformatf("first beat taken at edge %0d, planned for %0d", u_fft.first_taken_edge, target));
      end
      void'(u_sci.end_abort());
      came = u_sci.received - sci_received;
      reg_read(SCI_OK, data);
      reg_read(IRQ_STATUS, status);
      $display("first beat at T%0d: %0d SCI beats, SCI_OK + %0d, IRQ_STATUS %h", offset, came,
               data - decoded, status);
      if (came > 0 && sci_rise_edge != symbol_end + delay) begin
        fail($sformatf("SCI valid rose at edge %0d, T is %0d", sci_rise_edge, symbol_end + delay));
      end
      if (offset == -2 && came != 0) begin
        fail("an SCI beat went out for a start taken two cycles before its valid");
      end
      if (offset == 0 && came != 1) begin
        fail("no SCI beat for a start taken in the cycle of its valid");
      end
      if (data - decoded != came || status[1] !== (came != 0)) begin
        fail($sformatf("first beat at T%0d: %0d SCI beats, but SCI_OK + %0d and IRQ_STATUS %h",
                       offset, came, data - decoded, status));
      end
      decoded = data;
      reg_write(IRQ_STATUS, IRQ_ALL);
      if (offset < 0) begin
        send_case_subframe(SYMBOL_GAP, 1, 12);
      end
    end

    // the fifth subframe, started by the last cut, is exact
    expect_case_outputs(34);
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_outputs(30000, "subframe after the cuts at an SCI");
    wait_core(SYMBOL_GAP);
    reg_check(SUBFRAMES, subframes + 5);
    reg_check(ABORTS, aborts + 3);
    reg_check(SCI_OK, decoded + 1);
    check_and_clear_interrupts(IRQ_DONE | IRQ_SCI, IRQ_ALL);
  endtask

  // COMMIT
  // A configuration is written in two parts around a subframe start, loads
  // only at the start after its commit, two commits give one load, and a
  // commit that completes in the cycle of a first beat waits for the next.
  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;

    reg_read(STATUS, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, data, expected, mask));
    end
  endtask

  task automatic aligned_commit_and_subframe();
    int  response_latency;
    int  taken_before;
    int  target_edge;
    bit  done;

    // response latency of the last write
    response_latency = bvalid_rise_edge - u_axil.write_taken_edge;
    taken_before = u_axil.write_taken_edge;
    fork
      u_axil.write(COMMIT, 32'h1, 4'hF, TOGETHER, done);
      begin
        do begin
          @(negedge core_clk);
        end while (u_axil.write_taken_edge == taken_before);
        target_edge = u_axil.write_taken_edge + response_latency;
        if (response_latency < 1) begin
          fail($sformatf("write response %0d cycles after the request, too early to meet a beat", response_latency));
        end
        while (edge_count < target_edge - 1) begin
          @(negedge core_clk);
        end
        u_fft.send(int'(case_symbols[0][39:20]), int'(case_symbols[0][19:8]), 1'b1);
      end
    join
    if (u_fft.first_taken_edge != bvalid_rise_edge) begin
      fail($sformatf("first beat at edge %0d did not meet the commit's response at edge %0d",
                     u_fft.first_taken_edge, bvalid_rise_edge));
    end
    $display("commit completed at edge %0d, first beat taken at edge %0d", bvalid_rise_edge, u_fft.first_taken_edge);
  endtask

  task automatic test_commit();
    logic [31:0] number;

    load_case("two_ues");
    number = case_register(SUBFRAME);
    reg_write(IRQ_ENABLE, IRQ_ALL);

    // first part of configuration A before subframe 0
    reg_write(POOL, case_register(POOL));
    reg_write(CFAR, case_register(CFAR));
    reg_write(SCALING, case_register(SCALING));
    reg_write(CANDIDATES, case_register(CANDIDATES));
    check_status(32'h0, 32'h3, "before subframe 0");

    // subframe 0 runs on the reset shadows, no outputs
    send_case_symbol(0, 16, 1'b1);
    check_status(32'h2, 32'h3, "subframe 0");
    reg_write(SUBFRAME, 32'h2);
    reg_write(COMMIT, 32'h1);
    check_status(32'h3, 32'h3, "first commit");
    reg_write(SUBFRAME, case_register(SUBFRAME));
    reg_write(COMMIT, 32'h1);
    reg_check(COMMIT, 32'h1);
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_core(SUBFRAME_GAP);
    check_status(32'h1, 32'h3, "after subframe 0");

    // subframe 1 loads configuration A once
    expect_case_outputs(1);
    send_case_symbol(0, 0, 1'b1);
    check_status({24'h0, number[3:0], 4'h2}, 32'hF3, "subframe 1");
    reg_write(CANDIDATES, 32'h0);
    reg_write(SUBFRAME, 32'h0);
    reg_write(COMMIT, 32'h1);
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_outputs(60000, "subframe 1");
    wait_core(SYMBOL_GAP);

    // subframe 2 without candidates
    send_case_symbol(0, 0, 1'b1);
    check_status(32'h02, 32'hF3, "subframe 2");
    reg_write(CANDIDATES, case_register(CANDIDATES));
    reg_write(SUBFRAME, case_register(SUBFRAME));
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_core(SUBFRAME_GAP);

    // subframe 3 starts in the cycle the commit completes and keeps the old shadows
    aligned_commit_and_subframe();
    check_status(32'h13, 32'hF3, "subframe 3 with a commit in its first cycle");
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_core(SUBFRAME_GAP);
    check_status(32'h11, 32'hF3, "after subframe 3");

    // subframe 4 loads it
    expect_case_outputs(4);
    send_case_symbol(0, 0, 1'b1);
    check_status({24'h0, number[3:0], 4'h2}, 32'hF3, "subframe 4");
    send_case_subframe(SYMBOL_GAP, 1, 12);
    wait_outputs(60000, "subframe 4");
    wait_core(SYMBOL_GAP);
    check_idle_status(case_register(SUBFRAME), "after subframe 4");

    reg_check(SUBFRAMES, 32'd5);
    reg_check(CFAR_PASSES, 2 * case_counter(CFAR_PASSES));
    reg_check(SCI_OK, 2 * case_counter(SCI_OK));
    reg_check(ABORTS, 32'h0);
    check_and_clear_interrupts(IRQ_DONE | IRQ_SCI, IRQ_ALL);
  endtask

  // BACKPRESSURE, REQUESTS THAT MEET, FRAMING ERRORS
  int framing_errors_sent = 0;

  // Sends a short symbol whose early tlast is a framing error, and a W1C of
  // the framing bit whose clear lands offset edges after the event's set.
  // Both are dated by cfg_irq, which follows IRQ_STATUS one cycle later, so
  // the event delay and the write delay are measured the same way.
  task automatic framing_event_against_clear(input int event_delay, input int write_delay, input int offset,
                                              input int symbol_line);
    int          start_edge;
    int          event_edge;
    int          write_edge;
    int          rises_before;
    int          falls_before;
    bit          done;
    logic [31:0] data;

    start_edge = edge_count + 40;
    event_edge = start_edge + 20;
    write_edge = event_edge + event_delay - write_delay + offset;
    if (write_edge % 2 == 0) begin
      start_edge++;
      event_edge++;
      write_edge++;
    end
    rises_before = irq_rises;
    falls_before = irq_falls;
    fork
      begin
        wait_until_edge(start_edge);
        u_fft.send(symbol_line, 20, 1'b0);
      end
      begin
        while (edge_count < write_edge) begin
          @(posedge cfg_clk);
        end
        u_axil.write(IRQ_STATUS, IRQ_FRAMING, 4'hF, TOGETHER, done);
      end
    join
    framing_errors_sent++;
    wait_core(40);
    if (u_fft.last_taken_edge != event_edge || u_axil.write_start_edge != write_edge) begin
      fail($sformatf("framing sweep: tlast at %0d (planned %0d), write at %0d (planned %0d)",
                     u_fft.last_taken_edge, event_edge, u_axil.write_start_edge, write_edge));
    end
    if (irq_rises != rises_before + 1 || irq_rise_edge != event_edge + event_delay) begin
      fail($sformatf("framing sweep offset %0d: cfg_irq rose at %0d, expected once at %0d",
                     offset, irq_rise_edge, event_edge + event_delay));
    end
    reg_read(IRQ_STATUS, data);
    $display("framing event at edge %0d, clear %0d edges after it: framing bit %b", event_edge, offset, data[3]);
    if (data[3] !== (offset <= 0)) begin
      fail($sformatf("framing sweep offset %0d: IRQ_STATUS %h, the %s", offset, data,
                     (offset == 0) ? "event must win over a clear in its own cycle" : "clear is in the wrong order"));
    end
    if (data[3]) begin
      reg_write(IRQ_STATUS, IRQ_FRAMING);
      wait_cfg(2);
    end
  endtask

  task automatic framing_subframe();
    int          line;
    int          previous_start;
    int          event_delay;
    int          write_delay;
    int          rises_before;
    bit          done;
    logic [31:0] data;

    reg_write(IRQ_ENABLE, IRQ_FRAMING);
    line = int'(case_symbols[0][39:20]);

    // symbol 0 of one beat opens a subframe and stores no group, so P0 is zero
    wait_core(16);
    u_fft.send(line, 1, 1'b1);
    framing_errors_sent++;
    previous_start = u_fft.first_taken_edge;

    // symbol 1 closes early, dating the event
    wait_core(40);
    reg_write(IRQ_STATUS, IRQ_FRAMING);
    wait_until_edge(previous_start + 1200 - 20);
    while (edge_count % 2 != 0) begin
      @(posedge core_clk);
    end
    rises_before = irq_rises;
    u_fft.send(line + BEATS, 20, 1'b0);
    framing_errors_sent++;
    previous_start = u_fft.first_taken_edge;
    wait_core(40);
    if (irq_rises != rises_before + 1) begin
      fail("an early tlast set no framing interrupt");
    end
    event_delay = irq_rise_edge - u_fft.last_taken_edge;
    reg_check(FRAMING_ERRORS, 32'd2);

    // a clear, dating the write
    while (edge_count % 2 != 0) begin
      @(posedge core_clk);
    end
    u_axil.write(IRQ_STATUS, IRQ_FRAMING, 4'hF, TOGETHER, done);
    wait_core(40);
    write_delay = irq_fall_edge - u_axil.write_start_edge;
    $display("framing event reaches cfg_irq in %0d cycles, a clear in %0d", event_delay, write_delay);

    // symbols 2 to 6 sweep the clear across the event
    for (int offset = -4; offset <= 4; offset += 2) begin
      wait_until_edge(previous_start + 1200 - 40);
      framing_event_against_clear(event_delay, write_delay, offset, line + (4 + offset / 2) * BEATS);
      previous_start = u_fft.first_taken_edge;
    end

    // symbol 7 runs past 600 beats, symbols 8 and 9 are one beat each
    wait_until_edge(previous_start + 1200);
    u_fft.send(line + 7 * BEATS, BEATS + 1, 1'b0);
    previous_start = u_fft.first_taken_edge;
    framing_errors_sent++;
    wait_until_edge(previous_start + 1200);
    u_fft.send(line + 8 * BEATS, 1, 1'b0);
    u_fft.send(line + 9 * BEATS, 1, 1'b0);
    framing_errors_sent += 2;

    // symbols 10 to 12 complete the subframe, a fourteenth follows
    send_case_symbol(10, 1200, 1'b0);
    send_case_symbol(11, SYMBOL_GAP, 1'b0);
    send_case_symbol(12, SYMBOL_GAP, 1'b0);
    send_case_symbol(12, SYMBOL_GAP, 1'b0);
    framing_errors_sent++;
    wait_core(SYMBOL_GAP);

    reg_check(FRAMING_ERRORS, framing_errors_sent);
    reg_check(SUBFRAMES, 32'd1);
    reg_check(ABORTS, 32'd0);
    reg_read(IRQ_STATUS, data);
    if (data[3] !== 1'b1) begin
      fail($sformatf("IRQ_STATUS %h without the framing bit", data));
    end
    reg_write(IRQ_STATUS, IRQ_ALL);
  endtask

  // A read and a write of one register start in the same cycle. The read
  // returns the old value if it is taken no later than the write.
  task automatic meeting_requests(input logic [11:0] address, input logic [31:0] value, input int order);
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] expected;
    bit          write_done;
    bit          read_done;

    reg_read(address, previous);
    fork
      u_axil.write(address, value, 4'hF, order, write_done);
      u_axil.read(address, data, read_done);
    join
    if (!write_done || !read_done) begin
      fail($sformatf("requests to 0x%03h that meet did not complete", address));
    end
    expected = (u_axil.read_taken_edge <= u_axil.write_taken_edge) ? previous : value;
    $display("read of 0x%03h taken %0d edges after the write beside it, returns %h", address,
             u_axil.read_taken_edge - u_axil.write_taken_edge, data);
    if (data !== expected) begin
      fail($sformatf("read of 0x%03h taken at %0d beside a write taken at %0d returns %h, expected %h",
                     address, u_axil.read_taken_edge, u_axil.write_taken_edge, data, expected));
    end
    reg_check(address, value);
  endtask

  task automatic test_backpressure();
    int          start;
    logic [31:0] data;
    logic [31:0] number;

    load_case("heaviest");
    number = case_register(SUBFRAME);
    framing_subframe();

    reg_write(IRQ_ENABLE, IRQ_ALL);
    configure(0);
    expect_case_outputs(1);
    u_llr.stall_percent = 40;
    u_sci.stall_percent = 70;
    u_axil.response_stall_percent = 50;
    send_case_subframe(SUBFRAME_GAP);

    // requests that meet, then reads of status and counters while the outputs drain
    meeting_requests(IRQ_ENABLE, 32'h5, TOGETHER);
    meeting_requests(IRQ_ENABLE, 32'hF, ADDRESS_FIRST);
    meeting_requests(SUBFRAME, (number + 1) % 10, DATA_FIRST);
    meeting_requests(SCALING, case_register(SCALING) ^ 32'h0000_0111, TOGETHER);
    start = edge_count;
    while (u_llr.pending() + u_sci.pending() > 0 && edge_count - start < 120000) begin
      reg_read(STATUS, data);
      reg_read(SUBFRAMES + 12'(4 * $urandom_range(5)), data);
      wait_cfg($urandom_range(20));
    end
    wait_outputs(1000, "subframe under backpressure");
    u_axil.response_stall_percent = 0;
    wait_core(SYMBOL_GAP);

    check_idle_status(number[3:0], "after backpressure");
    check_counters(32'd2, framing_errors_sent);
    check_and_clear_interrupts(IRQ_DONE | IRQ_SCI, IRQ_ALL);

    // the same subframe with the LLR stream held most of the time and the SCI stream rarely
    configure(0);
    expect_case_outputs(2);
    u_llr.stall_percent = 85;
    u_sci.stall_percent = 10;
    u_axil.response_stall_percent = 20;
    send_case_subframe(SUBFRAME_GAP);
    wait_outputs(60000, "subframe under a held LLR stream");
    u_axil.response_stall_percent = 0;
    wait_core(SYMBOL_GAP);

    check_idle_status(number[3:0], "after the held LLR stream");
    reg_check(SUBFRAMES, 32'd3);
    reg_check(CFAR_PASSES, 2 * case_counter(CFAR_PASSES));
    reg_check(SCI_OK, 2 * case_counter(SCI_OK));
    reg_check(SCI_FAILED, 2 * case_counter(SCI_FAILED));
    reg_check(ABORTS, 32'd0);
    reg_check(FRAMING_ERRORS, framing_errors_sent);
    check_and_clear_interrupts(IRQ_DONE | IRQ_SCI, IRQ_ALL);
  endtask

  // Another case after a core reset, so that its counters start from zero.
  task automatic play_after_core_reset(input string name);
    assert_core_reset();
    wait_core(RESET_CYCLES);
    release_core_reset();
    wait_core(RELEASE_EDGES);
    load_case(name);
    play_case();
  endtask

  // RUN
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("test %s, core_clk period %0.6f ns", test, period_ns);

    case (test)
      "heaviest", "overrun": watchdog_edges = 420000;
      "zeros_over_ones": watchdog_edges = 240000;
      "core_reset", "commit", "large_and_small": watchdog_edges = 160000;
      "backpressure": watchdog_edges = 150000;
      "two_ues", "false_alarm": watchdog_edges = 110000;
      "abort_busy", "sci_at_abort": watchdog_edges = 100000;
      default: watchdog_edges = 80000;
    endcase

    // The limits above hold at LANES = 2. The bench also runs on netlists, which carry
    // no package, so a build at another LANES value names it with +lanes=N. One lane
    // stretches each limit by its subframe bound of about 28,000 cycles against 17,000.
    // Three lanes keep the limits of two, since their workload is about that of two.
    if ($value$plusargs("lanes=%d", lanes) && (lanes < 1 || lanes > 3)) begin
      fail($sformatf("+lanes=%0d is outside 1 to 3", lanes));
      finish_run();
    end
    if (lanes == 1) begin
      watchdog_edges = int'(longint'(watchdog_edges) * 28000 / 17000);
    end
    $display("watchdog %0d core cycles, the limit for LANES %0d", watchdog_edges, lanes);

    power_on_reset();
    check_reset_values(1'b1);

    case (test)
      "workload": test_workload();
      "two_ues": begin
        test_register_access();
        load_case("two_ues");
        u_fft.send(int'(case_symbols[5][39:20]), BEATS / 2, 1'b0);
        play_case();
        play_after_core_reset("weak_ue");
      end
      "overrun": begin
        test_overrun();
        test_aborts_in_flight();
        test_sci_at_abort();
        test_aborts_with_units_busy();
      end
      "abort_busy": test_aborts_with_units_busy();
      "sci_at_abort": test_sci_at_abort();
      "heaviest": begin
        load_case("heaviest");
        play_case();
        play_after_core_reset("lengths");
        play_after_core_reset("low_snr");
      end
      "false_alarm": begin
        load_case(test);
        play_case();
        play_after_core_reset("silent_pscch");
      end
      "zeros_over_ones": begin
        load_case(test);
        play_case();
        play_after_core_reset("stale_words");
        play_after_core_reset("short_symbol0");
      end
      "large_and_small": begin
        load_case(test);
        play_case();
        play_after_core_reset("few_subchannels");
      end
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "commit": test_commit();
      "backpressure": test_backpressure();
      default: begin
        load_case(test);
        play_case();
      end
    endcase

    finish_run();
  end

endmodule
