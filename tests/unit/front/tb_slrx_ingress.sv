module tb_slrx_ingress;
  import slrx_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [63:0]       tdata = '0;
  logic              tvalid = 1'b0;
  logic              tready;
  logic              tlast = 1'b0;
  logic              tuser = 1'b0;
  logic              mem_req;
  logic              mem_we;
  logic [ADDR_W-1:0] mem_addr;
  logic [WORD_W-1:0] mem_wdata;
  logic              subframe_start;
  logic              symbol_done;
  logic [3:0]        symbol_index;
  logic              framing_error;
  logic              power_valid;
  logic [47:0]       power0_ant0;
  logic [47:0]       power0_ant1;
  logic [47:0]       power1_ant0;
  logic [47:0]       power1_ant1;

  slrx_ingress dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (tdata),
    .s_axis_tvalid  (tvalid),
    .s_axis_tready  (tready),
    .s_axis_tlast   (tlast),
    .s_axis_tuser   (tuser),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_gnt        (1'b1),
    .subframe_start (subframe_start),
    .symbol_done    (symbol_done),
    .symbol_index   (symbol_index),
    .framing_error  (framing_error),
    .power_valid    (power_valid),
    .power0_ant0    (power0_ant0),
    .power0_ant1    (power0_ant1),
    .power1_ant0    (power1_ant0),
    .power1_ant1    (power1_ant1)
  );

  always #1 clk = ~clk;

  // EXPECTED EVENTS
  typedef struct {
    logic [ADDR_W-1:0] address;
    logic [WORD_W-1:0] data;
  } write_t;

  write_t      writes [$];
  int          dones [$];
  int          error_beats [$];
  logic [47:0] powers [$][4];
  int          starts_expected;

  int     errors = 0;
  longint cycle = 0;
  int     beats_taken = 0;
  int     starts_seen = 0;
  int     beat_at_cycle [longint];
  bit     last_at_cycle [longint];
  int     request_run = 0;
  logic   rst_n_before = 1'b0;     // rst_n at the edge before, which tready follows

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic read_expected(string path);
    int    file;
    string kind;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(kind, file));
    forever begin
      void'($fscanf(file, "%s", kind));
      if (kind == "W") begin
        write_t entry;
        void'($fscanf(file, "%h %h", entry.address, entry.data));
        writes.push_back(entry);
      end else if (kind == "D") begin
        int symbol;
        void'($fscanf(file, "%h", symbol));
        dones.push_back(symbol);
      end else if (kind == "F") begin
        int number;
        void'($fscanf(file, "%h", number));
        error_beats.push_back(number);
      end else if (kind == "P") begin
        logic [47:0] report [4];
        void'($fscanf(file, "%h %h %h %h", report[0], report[1], report[2], report[3]));
        powers.push_back(report);
      end else if (kind == "S") begin
        void'($fscanf(file, "%h", starts_expected));
      end else begin
        break;
      end
    end
    $fclose(file);
  endtask

  // MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_before <= rst_n;
    if (tvalid && tready && rst_n) begin
      beat_at_cycle[cycle] = beats_taken;
      last_at_cycle[cycle] = tlast;
      beats_taken++;
    end

    if (cycle != 0 && tready !== rst_n_before) begin
      fail($sformatf("tready %b one cycle after rst_n %b", tready, rst_n_before));
    end

    if (rst_n) begin
      if (mem_we !== mem_req) begin
        fail("mem_we differs from mem_req");
      end
      request_run = mem_req ? request_run + 1 : 0;
      if (request_run > 2) begin
        fail("more than two writes in a row");
      end
      if (mem_req) begin
        if (writes.size() == 0) begin
          fail($sformatf("unexpected write to %0d", mem_addr));
        end else begin
          if (mem_addr !== writes[0].address || mem_wdata !== writes[0].data) begin
            fail($sformatf("write to %0d, expected %0d", mem_addr, writes[0].address));
          end
          void'(writes.pop_front());
        end
      end
      if (symbol_done) begin
        // four cycles after the closing beat is taken, one after its antenna-1 write
        if (!last_at_cycle.exists(cycle - 4) || !last_at_cycle[cycle - 4]) begin
          fail("symbol_done not four cycles after its tlast beat");
        end
        if (dones.size() == 0) begin
          fail("unexpected symbol_done");
        end else begin
          if (symbol_index !== 4'(dones[0])) begin
            fail($sformatf("symbol_done for %0d, expected %0d", symbol_index, dones[0]));
          end
          void'(dones.pop_front());
        end
      end
      if (framing_error) begin
        int number;
        number = beat_at_cycle.exists(cycle - 2) ? beat_at_cycle[cycle - 2] : -1;
        if (error_beats.size() == 0) begin
          fail($sformatf("unexpected framing error at beat %0d", number));
        end else begin
          if (number != error_beats[0]) begin
            fail($sformatf("framing error at beat %0d, expected %0d", number, error_beats[0]));
          end
          void'(error_beats.pop_front());
        end
      end
      if (power_valid) begin
        if (!symbol_done || symbol_index != 4'd1) begin
          fail("power_valid without symbol 1 done");
        end
        if (powers.size() == 0) begin
          fail("unexpected power_valid");
        end else begin
          if (power0_ant0 !== powers[0][0] || power0_ant1 !== powers[0][1] ||
              power1_ant0 !== powers[0][2] || power1_ant1 !== powers[0][3]) begin
            fail($sformatf("powers %h %h %h %h, expected %h %h %h %h", power0_ant0, power0_ant1,
                           power1_ant0, power1_ant1, powers[0][0], powers[0][1], powers[0][2],
                           powers[0][3]));
          end
          void'(powers.pop_front());
        end
      end
      if (subframe_start) begin
        starts_seen++;
      end
    end
  end

  // STIMULUS
  initial begin
    string folder;
    int    file;
    string kind;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder given");
    end
    read_expected({folder, "/ingress_expected.txt"});
    file = $fopen({folder, "/ingress_stimulus.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the stimulus");
    end
    void'($fgets(kind, file));

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    forever begin
      void'($fscanf(file, "%s", kind));
      if (kind == "B") begin
        int          wait_cycles;
        logic [63:0] data;
        int          last;
        int          user;
        void'($fscanf(file, "%d %h %d %d", wait_cycles, data, last, user));
        repeat (wait_cycles) @(posedge clk);
        tvalid <= 1'b1;
        tdata <= data;
        tlast <= 1'(last);
        tuser <= 1'(user);
        do begin
          @(posedge clk);
        end while (!tready);
        tvalid <= 1'b0;
        tdata <= 'x;
        tlast <= 1'bx;
        tuser <= 1'bx;
      end else if (kind == "I") begin
        int idle_cycles;
        void'($fscanf(file, "%d", idle_cycles));
        repeat (idle_cycles) @(posedge clk);
      end else if (kind == "R") begin
        // a beat offered during the reset is not taken
        rst_n <= 1'b0;
        tvalid <= 1'b1;
        tdata <= 64'h0123_4567_89AB_CDEF;
        tlast <= 1'b0;
        tuser <= 1'b1;
        repeat (16) @(posedge clk);
        tvalid <= 1'b0;
        rst_n <= 1'b1;
      end else begin
        break;
      end
    end
    $fclose(file);
    repeat (16) @(posedge clk);

    if (writes.size() != 0 || dones.size() != 0 || error_beats.size() != 0 || powers.size() != 0) begin
      fail($sformatf("missing events: %0d writes, %0d dones, %0d errors, %0d powers", writes.size(),
                     dones.size(), error_beats.size(), powers.size()));
    end
    if (starts_seen != starts_expected) begin
      fail($sformatf("%0d subframe starts, expected %0d", starts_seen, starts_expected));
    end
    $display("ingress: %0d beats taken, %0d subframe starts", beats_taken, starts_seen);
    if (errors == 0) begin
      $display("TB PASS tb_slrx_ingress");
    end else begin
      $display("TB FAIL tb_slrx_ingress: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $finish;
  end

endmodule
