module slrx_tb_axil (
  input  logic        clk,
  input  logic        rst_n,
  input  int          edge_count,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // ORDER OF WRITE ADDRESS AND DATA
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  int errors = 0;
  int response_stall_percent = 0;  // BREADY and RREADY low in this share of cycles
  bit hold_responses = 0;          // BREADY and RREADY low until cleared
  int write_start_edge;            // edge from which the write's valids are high
  int write_taken_edge;            // edge that took the later of address and data
  int read_taken_edge;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  function automatic bit response_ready();
    if (hold_responses) begin
      return 1'b0;
    end
    if (response_stall_percent == 0) begin
      return 1'b1;
    end
    return $urandom_range(99) >= response_stall_percent;
  endfunction

  // WRITE
  // Inputs change at the falling edge of cfg_clk and handshakes are sampled
  // at the rising edge. A reset ends the transfer and drops every valid, as
  // the master's own reset would.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output bit done);
    bit address_taken;
    bit data_taken;
    int cycles;

    done = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    if (clk) begin
      @(negedge clk);
    end
    if (!rst_n) begin
      return;
    end
    write_start_edge = edge_count - 1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = (order != DATA_FIRST);
    wvalid = (order != ADDRESS_FIRST);
    bready = response_ready();

    // address and data
    cycles = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      if (awvalid && awready) begin
        address_taken = 1'b1;
      end
      if (wvalid && wready) begin
        data_taken = 1'b1;
      end
      if (address_taken && data_taken) begin
        write_taken_edge = edge_count;
      end
      @(negedge clk);
      awvalid = !address_taken && (data_taken || order != DATA_FIRST);
      wvalid = !data_taken && (address_taken || order != ADDRESS_FIRST);
      bready = response_ready();
      if (++cycles == 1000) begin
        errors++;
        $display("ERROR %0t: write to 0x%03h not taken in 1000 cycles", $realtime, address);
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end

    // response
    cycles = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        bready = 1'b0;
        return;
      end
      if (bvalid && bready) begin
        break;
      end
      @(negedge clk);
      bready = response_ready();
      if (++cycles == 1000) begin
        errors++;
        $display("ERROR %0t: no write response from 0x%03h in 1000 cycles", $realtime, address);
        bready = 1'b0;
        return;
      end
    end
    if (bresp !== 2'b00) begin
      errors++;
      $display("ERROR %0t: BRESP %b from a write to 0x%03h", $realtime, bresp, address);
    end
    @(negedge clk);
    bready = 1'b0;
    done = 1'b1;
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int cycles;

    done = 1'b0;
    data = 'x;
    if (clk) begin
      @(negedge clk);
    end
    if (!rst_n) begin
      return;
    end
    araddr = address;
    arvalid = 1'b1;
    rready = response_ready();

    cycles = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        arvalid = 1'b0;
        rready = 1'b0;
        return;
      end
      if (arvalid && arready) begin
        break;
      end
      @(negedge clk);
      rready = response_ready();
      if (++cycles == 1000) begin
        errors++;
        $display("ERROR %0t: read of 0x%03h not taken in 1000 cycles", $realtime, address);
        arvalid = 1'b0;
        return;
      end
    end
    read_taken_edge = edge_count;

    // data
    cycles = 0;
    forever begin
      @(negedge clk);
      arvalid = 1'b0;
      rready = response_ready();
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        rready = 1'b0;
        return;
      end
      if (rvalid && rready) begin
        break;
      end
      if (++cycles == 1000) begin
        errors++;
        $display("ERROR %0t: no read data from 0x%03h in 1000 cycles", $realtime, address);
        @(negedge clk);
        rready = 1'b0;
        return;
      end
    end
    data = rdata;
    if (rresp !== 2'b00) begin
      errors++;
      $display("ERROR %0t: RRESP %b from a read of 0x%03h", $realtime, rresp, address);
    end
    @(negedge clk);
    rready = 1'b0;
    done = 1'b1;
  endtask

endmodule
