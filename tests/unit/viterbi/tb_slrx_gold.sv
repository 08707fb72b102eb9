// Bench of the Gold sequence generator at 1, 8 and 28 outputs a cycle.
`timescale 1ns / 1ps

module tb_slrx_gold;

  localparam int LENGTH = 1008;
  localparam int VALUES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.47 clk = ~clk;

  logic [30:0]       c_init = '0;
  logic [LENGTH-1:0] expected [VALUES];
  logic [30:0]       c_inits [VALUES];
  int                errors = 0;
  int                checked = 0;

  // GENERATORS
  logic        start = 1'b0;
  logic [2:0]  advance = '0;
  logic [2:0]  ready;
  logic [0:0]  bits_1;
  logic [7:0]  bits_8;
  logic [27:0] bits_28;

  slrx_gold #(.BITS(1)) u_gold_1 (
    .clk (clk), .rst_n (rst_n), .start (start), .c_init (c_init), .advance (advance[0]),
    .ready (ready[0]), .sequence_bits (bits_1)
  );

  slrx_gold #(.BITS(8)) u_gold_8 (
    .clk (clk), .rst_n (rst_n), .start (start), .c_init (c_init), .advance (advance[1]),
    .ready (ready[1]), .sequence_bits (bits_8)
  );

  slrx_gold #(.BITS(28)) u_gold_28 (
    .clk (clk), .rst_n (rst_n), .start (start), .c_init (c_init), .advance (advance[2]),
    .ready (ready[2]), .sequence_bits (bits_28)
  );

  // COMPARISON
  // Each generator advances at random and is checked in every cycle.
  int position [3];

  task automatic compare(input int index, input int width, input logic [27:0] bits, input int value);
    logic [27:0] mask;
    mask = (28'd1 << width) - 28'd1;
    if (position[index] + width <= LENGTH) begin
      checked++;
      if ((bits & mask) !== (expected[value][position[index] +: 28] & mask)) begin
        $error("%0d a cycle, c_init %h, output %0d: %h", width, c_init, position[index], bits);
        errors++;
      end
    end
  endtask

  initial begin
    string path;
    int    file;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    for (int value = 0; value < VALUES; value++) begin
      void'($fscanf(file, "%h %h", c_inits[value], expected[value]));
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int value = 0; value < VALUES; value++) begin
      @(negedge clk);
      c_init = c_inits[value];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      c_init = $urandom();
      position = '{default: 0};
      while (position[0] < LENGTH || position[1] < LENGTH || position[2] < LENGTH) begin
        if (ready !== 3'b111) begin
          $error("not ready after start");
          errors++;
        end
        compare(0, 1, 28'(bits_1), value);
        compare(1, 8, 28'(bits_8), value);
        compare(2, 28, bits_28, value);
        advance = 3'($urandom());
        position[0] += advance[0] ? 1 : 0;
        position[1] += advance[1] ? 8 : 0;
        position[2] += advance[2] ? 28 : 0;
        @(negedge clk);
      end
      advance = '0;
    end
    $display("%0d comparisons", checked);
    if (errors == 0) begin
      $display("GOLD PASS");
    end else begin
      $display("GOLD FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
