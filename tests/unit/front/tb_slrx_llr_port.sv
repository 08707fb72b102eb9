// Unit testbench of slrx_llr_port: packets and overlap beats through a held port, and aborts.
module tb_slrx_llr_port;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        abort = 1'b0;
  logic        demap_busy = 1'b0;
  logic        start = 1'b0;
  logic        busy;
  logic [3:0]  candidate = '0;
  logic [1:0]  modulation = '0;
  logic [47:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  logic        in_tready;
  logic        in_tlast = 1'b0;
  logic [7:0]  in_tuser = '0;
  logic [47:0] out_tdata;
  logic        out_tvalid;
  logic        out_tready = 1'b0;
  logic        out_tlast;
  logic [7:0]  out_tuser;

  slrx_llr_port dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (abort),
    .demap_busy    (demap_busy),
    .start         (start),
    .busy          (busy),
    .candidate     (candidate),
    .modulation    (modulation),
    .s_axis_tdata  (in_tdata),
    .s_axis_tvalid (in_tvalid),
    .s_axis_tready (in_tready),
    .s_axis_tlast  (in_tlast),
    .s_axis_tuser  (in_tuser),
    .m_axis_tdata  (out_tdata),
    .m_axis_tvalid (out_tvalid),
    .m_axis_tready (out_tready),
    .m_axis_tlast  (out_tlast),
    .m_axis_tuser  (out_tuser)
  );

  always #1 clk = ~clk;

  int          errors = 0;
  int          ready_percent = 50;
  logic [56:0] expected [$];          // {last, user, data}
  int          beats_seen = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $error("%0t: %s", $time, message);
    end
  endtask

  // SINK
  // tready is drawn at random; a presented beat must hold until it is taken.
  logic        held = 1'b0;
  logic [56:0] held_beat;

  always @(negedge clk) begin
    out_tready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst_n && held && (!out_tvalid || {out_tlast, out_tuser, out_tdata} !== held_beat)) begin
      fail("a presented beat changed before it was taken");
    end
    held <= out_tvalid && !out_tready;
    held_beat <= {out_tlast, out_tuser, out_tdata};
    if (rst_n && $isunknown({out_tvalid, out_tlast})) begin
      fail("unknown tvalid or tlast");
    end
    if (rst_n && out_tvalid && out_tready) begin
      beats_seen++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat %h", {out_tlast, out_tuser, out_tdata}));
      end else begin
        if ({out_tlast, out_tuser, out_tdata} !== expected[0]) begin
          fail($sformatf("beat %h, expected %h", {out_tlast, out_tuser, out_tdata}, expected[0]));
        end
        void'(expected.pop_front());
      end
    end
  end

  // SOURCE
  // A packet in the demapper's manner, with gaps between beats.
  task automatic packet(input int beats, input logic [3:0] number, input logic [1:0] order);
    demap_busy <= 1'b1;
    for (int i = 0; i < beats; i++) begin
      logic [47:0] data;
      logic [7:0]  user;
      data = {$urandom, $urandom};
      user = {order, number, 1'b0, i == 0};
      repeat ($urandom_range(0, 2)) @(posedge clk);
      in_tvalid <= 1'b1;
      in_tdata <= data;
      in_tlast <= (i == beats - 1);
      in_tuser <= user;
      expected.push_back({i == beats - 1, user, data});
      do begin
        @(posedge clk);
      end while (!in_tready);
      in_tvalid <= 1'b0;
      in_tdata <= 'x;
      in_tlast <= 1'bx;
      in_tuser <= 'x;
    end
    demap_busy <= 1'b0;
  endtask

  // One beat offered by the demapper, held until taken, and not expected at the port.
  task automatic offer(input logic [47:0] data, input bit last, input logic [7:0] user);
    in_tvalid <= 1'b1;
    in_tdata <= data;
    in_tlast <= last;
    in_tuser <= user;
    do begin
      @(posedge clk);
    end while (!in_tready);
    in_tvalid <= 1'b0;
  endtask

  // ABORT OF A PACKET HELD AT THE PORT
  // Beat 0 is presented and held, beat 1 waits at the demapper. The abort lets
  // beat 0 complete, drops beat 1 and the demapper's own closing beat, and
  // closes the packet with one abort beat if beat 0 did not end it.
  task automatic abort_held(input bit first_is_last);
    logic [7:0] user;
    logic [47:0] data;
    drain();
    ready_percent = 0;
    repeat (2) @(posedge clk);
    user = {2'd2, 4'd6, 2'b01};
    data = {$urandom, $urandom};
    demap_busy <= 1'b1;
    offer(data, first_is_last, user);
    expected.push_back({first_is_last, user, data});
    if (!first_is_last) begin
      expected.push_back({1'b1, user[7:2], 2'b10, 48'd0});
    end
    in_tvalid <= 1'b1;
    in_tdata <= {$urandom, $urandom};
    in_tlast <= 1'b0;
    in_tuser <= {2'd2, 4'd6, 2'b00};
    repeat (3) @(posedge clk);
    if (in_tready) begin
      fail("the demapper's second beat taken while the port is held");
    end
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    do begin
      @(posedge clk);
    end while (!in_tready);
    in_tvalid <= 1'b0;
    if (!first_is_last) begin
      @(posedge clk);
      offer(48'd0, 1'b1, {2'd2, 4'd6, 2'b10});
    end
    @(posedge clk);
    demap_busy <= 1'b0;
    repeat (3) @(posedge clk);
    ready_percent = 30;
    drain();
    if (busy) begin
      fail("busy still high after the abort beat");
    end
  endtask

  // OVERLAP PACKET
  task automatic overlap(input logic [3:0] number, input logic [1:0] order, input bit expect_beat);
    candidate <= number;
    modulation <= order;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    if (expect_beat) begin
      expected.push_back({1'b1, order, number, 2'b11, 48'd0});
    end
    @(negedge clk);
    if (!busy) begin
      fail("busy not high in the cycle after start");
    end
  endtask

  task automatic drain();
    int cycles;
    ready_percent = 100;
    cycles = 0;
    while (expected.size() != 0 && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    @(posedge clk);
  endtask

  task automatic wait_idle();
    while (busy) begin
      @(posedge clk);
    end
    candidate <= 'x;
    modulation <= 'x;
  endtask

  // WATCHDOG
  initial begin
    #100000;
    $display("TB FAIL tb_slrx_llr_port: watchdog, %0d beats still expected", expected.size());
    $finish;
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int round = 0; round < 40; round++) begin
      ready_percent = (round % 4 == 0) ? 100 : (round % 4 == 1) ? 10 : 60;
      packet($urandom_range(1, 12), 4'($urandom_range(0, 9)), 2'($urandom_range(0, 2)));
      if (round % 3 != 2) begin
        overlap(4'($urandom_range(0, 9)), 2'($urandom_range(0, 2)), 1'b1);
        wait_idle();
      end
      if (round % 5 == 0) begin
        overlap(4'($urandom_range(0, 9)), 2'($urandom_range(0, 2)), 1'b1);
        wait_idle();
      end
    end

    // An abort drops an overlap beat not yet presented: the port is held full
    // by a data beat, so the overlap beat waits behind it.
    drain();
    ready_percent = 0;
    repeat (2) @(posedge clk);
    packet(1, 4'd3, 2'd1);
    overlap(4'd5, 2'd2, 1'b0);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    @(posedge clk);
    if (busy) begin
      fail("busy still high after an abort");
    end
    ready_percent = 100;
    repeat (20) @(posedge clk);

    abort_held(1'b0);
    abort_held(1'b1);

    // A presented overlap beat holds through an abort until it is taken.
    drain();
    ready_percent = 0;
    repeat (2) @(posedge clk);
    overlap(4'd7, 2'd0, 1'b1);
    repeat (3) @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    repeat (4) @(posedge clk);
    drain();

    if (expected.size() != 0) begin
      fail($sformatf("%0d beats missing", expected.size()));
    end
    if (errors == 0) begin
      $display("%0d beats checked", beats_seen);
      $display("TB PASS tb_slrx_llr_port");
    end else begin
      $display("TB FAIL tb_slrx_llr_port: %0d errors", errors);
    end
    $finish;
  end

endmodule
