// One buffer bank with the address, write-assembly and read registers beside its pins.
module slrx_xbar_channel
  import slrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              access,        // granted last cycle, assembled at this edge
  input  logic              read_capture,  // bank read data is taken at this edge
  input  logic              write,
  input  logic [7:0]        row,
  input  logic [WORD_W-1:0] write_data,
  output logic [WORD_W-1:0] read_data
);

  logic              channel_enable;
  logic              channel_clk;
  logic              bank_access;
  logic              bank_clk;
  logic              bank_write_n;
  logic              bank_write;
  logic [7:0]        bank_row_n;
  logic [7:0]        bank_row;
  logic [WORD_W-1:0] bank_write_data_n;
  logic [WORD_W-1:0] bank_write_data;
  logic [WORD_W-1:0] bank_read_data;

  // CHANNEL CLOCK
  // Both register groups load at every edge of this clock. The write-assembly
  // register only matters in the cycle after an access edge and the read
  // register only in the cycle after a capture edge, so neither needs a load
  // enable or a reset.
  assign channel_enable = access | read_capture;

  slrx_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  // WRITE ASSEMBLY
  // Direction, row and word are kept inverted, so that the inverting flop
  // output drives the bank pins and the inverted multiplexer output needs no
  // inverter.
  always_ff @(posedge channel_clk) begin
    bank_write_n <= ~write;
    bank_row_n <= ~row;
    bank_write_data_n <= ~write_data;
  end

  assign bank_write = ~bank_write_n;
  assign bank_row = ~bank_row_n;
  assign bank_write_data = ~bank_write_data_n;

  // BANK CLOCK
  // The bank has a gated net of its own, so that the clock tree can run it
  // ahead of the channel registers and meet hold at the macro pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_access <= 1'b0;
    end else begin
      bank_access <= access;
    end
  end

  slrx_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_access),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  slrx_sram_256x256 u_bank (
    .clk          (bank_clk),
    .chip_enable  (bank_access),
    .write_enable (bank_write),
    .address      (bank_row),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data)
  );

  // READ REGISTER
  always_ff @(posedge channel_clk) begin
    read_data <= bank_read_data;
  end

endmodule
