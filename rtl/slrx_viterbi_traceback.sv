// Survivor memory, traceback over the last two passes and the CRC-16 check.
module slrx_viterbi_traceback
  import slrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cancel,
  input  logic        clear,                // decode start: rows count from 0
  input  logic        write_next,           // decisions of a kept step arrive next cycle
  input  logic [63:0] decisions,
  output logic        complete,             // pulse: bits and crc_ok hold the decoded block
  output logic [47:0] bits,                 // first decoded bit in bit 47
  output logic        crc_ok
);

  localparam int ROWS = 102;                // passes 2 and 3 and the six search steps

  // SURVIVOR MEMORY
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] read_data;

  slrx_sram_256x64 u_survivor (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (decisions),
    .read_data    (read_data)
  );

  // ACCESS SEQUENCE
  // Rows are written in step order. The write of the last row starts the
  // reads, from the last row down to row 0, one a cycle.
  logic [7:0] write_row;
  logic [7:0] read_row;
  logic       reading;
  logic       access_read;
  logic       access_last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_row <= '0;
    end else if (write_next) begin
      write_row <= write_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      address <= '0;
      reading <= 1'b0;
      read_row <= '0;
      access_read <= 1'b0;
      access_last <= 1'b0;
    end else if (write_next) begin
      chip_enable <= 1'b1;
      write_enable <= 1'b1;
      address <= write_row;
      reading <= write_row == 8'(ROWS - 1);
      read_row <= 8'(ROWS - 1);
      access_read <= 1'b0;
      access_last <= 1'b0;
    end else if (reading) begin
      chip_enable <= 1'b1;
      write_enable <= 1'b0;
      address <= read_row;
      reading <= read_row != 8'd0;
      read_row <= read_row - 8'd1;
      access_read <= 1'b1;
      access_last <= read_row == 8'd0;
    end else begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      access_read <= 1'b0;
      access_last <= 1'b0;
    end
  end

  // TRACEBACK
  // Read data arrives one cycle after the access. The state after a step
  // holds that step's input bit in bit 5.
  logic       data_valid;
  logic       data_last;
  logic       traced;
  logic [5:0] state;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
      traced <= 1'b0;
      complete <= 1'b0;
    end else begin
      data_valid <= access_read;
      data_last <= access_last;
      traced <= data_valid && data_last;
      complete <= traced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= '0;
    end else if (data_valid) begin
      state <= {state[4:0], read_data[state]};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      bits <= {state[5], bits[47:1]};
    end
  end

  // CRC CHECK
  // The check has a cycle of its own after the traceback, since the parity
  // network and the compare fill most of a cycle.
  function automatic logic [15:0] crc16(input logic [31:0] payload);
    logic [15:0] remainder;
    logic        feedback;
    remainder = '0;
    for (int n = 31; n >= 0; n--) begin
      feedback = remainder[15] ^ payload[n];
      remainder = {remainder[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return remainder;
  endfunction

  always_ff @(posedge clk) begin
    if (traced) begin
      crc_ok <= crc16(bits[47:16]) == bits[15:0];
    end
  end

endmodule
