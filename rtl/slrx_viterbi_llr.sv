// QPSK LLRs of two PSCCH samples a cycle, with their scrambling bits.
module slrx_viterbi_llr
  import slrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cancel,
  input  logic                select,           // start samples 2 pair and 2 pair + 1
  input  logic [3:0]          pair,
  input  logic [WORD_W-1:0]   word,             // the sample word of the pair, held on the port
  input  logic [3:0]          column,
  input  logic [3:0]          shift,            // pscch_llr_shift
  output logic                llr_valid,
  output logic [31:0]         llr,              // LLR m = 2 lane + bit in bits 8m + 7 to 8m
  output logic [3:0]          scrambling        // scrambling bit of LLR m in bit m
);

  localparam int COLUMNS = 9;
  localparam int PAIRS = 12;
  localparam int SCRAMBLING_BITS = 4 * PAIRS * COLUMNS;

  // PSCCH SCRAMBLING
  // c_init is fixed at 510, so the 432 bits of the nine data columns are
  // constants and need no generator.
  function automatic logic [SCRAMBLING_BITS-1:0] pscch_scrambling();
    logic [30:0]                x1;
    logic [30:0]                x2;
    logic [SCRAMBLING_BITS-1:0] bits;
    x1 = 31'd1;
    x2 = 31'd510;
    bits = '0;
    for (int n = 0; n < 1600 + SCRAMBLING_BITS; n++) begin
      if (n >= 1600) begin
        bits[n - 1600] = x1[0] ^ x2[0];
      end
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return bits;
  endfunction

  localparam logic [SCRAMBLING_BITS-1:0] PSCCH_SCRAMBLING = pscch_scrambling();

  // PAIR SELECT AND SHIFT
  // (x + 2^(s-1)) >> s equals ((2x >> s) + 1) >> 1, which also holds for
  // s = 0. The shift is taken with the pair select, the rounding and the
  // saturation in the next cycle.
  logic [3:0][16:0] shifted;
  logic [3:0][16:0] shifted_next;
  logic [3:0]       pair_scrambling;
  logic             pair_valid;
  logic [63:0]      pair_next;
  logic [3:0]       scrambling_next;

  always_comb begin
    pair_next = word[64*pair[1:0] +: 64];
    for (int m = 0; m < 4; m++) begin
      shifted_next[m] = 17'(signed'({pair_next[16*m +: 16], 1'b0}) >>> shift);
    end
  end

  always_comb begin
    scrambling_next = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int n = 0; n < PAIRS; n++) begin
        if (column == 4'(c) && pair == 4'(n)) begin
          scrambling_next = PSCCH_SCRAMBLING[48*c + 4*n +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      shifted <= shifted_next;
      pair_scrambling <= scrambling_next;
    end
  end

  // ROUNDING AND SATURATION
  function automatic logic [7:0] round_saturate(input logic [16:0] value);
    logic signed [16:0] rounded;
    rounded = (signed'(value) + 17'sd1) >>> 1;
    if (rounded > 17'sd127) begin
      return 8'h7F;
    end else if (rounded < -17'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  logic [31:0] llr_next;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      llr_next[8*m +: 8] = round_saturate(shifted[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      llr <= llr_next;
      scrambling <= pair_scrambling;
    end
  end

endmodule
