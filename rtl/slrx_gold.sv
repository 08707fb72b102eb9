// Gold sequence generator of TS 36.211 clause 7.2, several outputs a cycle.
module slrx_gold
  import slrx_pkg::*;
#(
  parameter int BITS = 8                    // outputs a cycle, 1 to 28
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,            // load c_init, already 1,600 outputs on
  input  logic [30:0]     c_init,
  input  logic            advance,          // step on by BITS outputs
  output logic            ready,
  output logic [BITS-1:0] sequence_bits     // c(n) in bit 0
);

  localparam int OFFSET = 1600;

  // STATE AFTER THE OFFSET
  // x1 starts from a fixed value, so its state at the offset is a constant.
  // x2 at the offset is linear in c_init: row j holds the c_init bits whose
  // sum gives x2(1600 + j).
  function automatic logic [30:0] x1_at_offset();
    logic [30:0] x;
    x = 31'd1;
    for (int n = 0; n < OFFSET; n++) begin
      x = {x[3] ^ x[0], x[30:1]};
    end
    return x;
  endfunction

  function automatic logic [30:0][30:0] x2_rows();
    logic [30:0][30:0] window;
    logic [30:0]       feedback;
    for (int j = 0; j < 31; j++) begin
      window[j] = 31'd1 << j;
    end
    for (int n = 0; n < OFFSET; n++) begin
      feedback = window[3] ^ window[2] ^ window[1] ^ window[0];
      for (int j = 0; j < 30; j++) begin
        window[j] = window[j + 1];
      end
      window[30] = feedback;
    end
    return window;
  endfunction

  localparam logic [30:0]       X1_START = x1_at_offset();
  localparam logic [30:0][30:0] X2_ROWS = x2_rows();

  logic [30:0] x1;                          // x1(n) .. x1(n + 30), x1(n) in bit 0
  logic [30:0] x2;
  logic [30:0] x2_start;
  logic [30:0] x1_next;
  logic [30:0] x2_next;

  always_comb begin
    for (int j = 0; j < 31; j++) begin
      x2_start[j] = ^(c_init & X2_ROWS[j]);
    end
  end

  // BITS STEPS AT ONCE
  for (genvar j = 0; j < 31; j++) begin : g_next
    if (j + BITS <= 30) begin : g_shift
      assign x1_next[j] = x1[j + BITS];
      assign x2_next[j] = x2[j + BITS];
    end else begin : g_feedback
      assign x1_next[j] = x1[j + BITS - 28] ^ x1[j + BITS - 31];
      assign x2_next[j] = x2[j + BITS - 28] ^ x2[j + BITS - 29] ^ x2[j + BITS - 30] ^ x2[j + BITS - 31];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
      ready <= 1'b0;
    end else if (start) begin
      x1 <= X1_START;
      x2 <= x2_start;
      ready <= 1'b1;
    end else if (advance) begin
      x1 <= x1_next;
      x2 <= x2_next;
    end
  end

  assign sequence_bits = x1[BITS-1:0] ^ x2[BITS-1:0];

endmodule
