// Rate-recovery sums of one candidate: load, two-lane accumulation, write-back and soft reads.
module slrx_viterbi_sums
  import slrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cancel,
  input  logic              odd,            // odd candidate: high half of the middle word
  input  logic              clear,          // first column: the candidate's sums load as zero

  // WORD TRANSFERS
  input  logic              shift,          // word in at the top, the lowest word drops out
  input  logic              store,          // the middle word shifts in
  input  logic              load_middle,
  input  logic [WORD_W-1:0] word_in,
  output logic [WORD_W-1:0] wdata,          // the lowest word

  // ACCUMULATION
  input  logic              rotate,
  input  logic              add,
  input  logic [3:0]        column,
  input  logic [31:0]       llr,
  input  logic [3:0]        scrambling,

  // SOFT READS
  input  logic              soft_select,
  input  logic              soft_zero,      // best-state search step: zero soft bits
  input  logic              soft_keep_in,
  input  logic [5:0]        position,
  output logic              soft_valid,
  output logic              soft_keep,
  output logic [23:0]       soft_bits,      // soft bit of stream i in bits 8i + 7 to 8i
  output logic [23:0]       soft_magnitude  // its magnitude, 0 to 128
);

  localparam int SUM_BITS = 1152;           // 144 sums, sum p in bits 8p + 7 to 8p
  localparam int SHIFT_BITS = 1024;         // sums 0 to 127 pass through the word shift
  localparam int HALF = WORD_W / 2;
  localparam int PAIR_STRIDE = 320;         // 20 pairs of sums a rotation

  logic [SUM_BITS-1:0] sums;
  logic [HALF-1:0]     neighbour;           // the other candidate's half of the middle word

  // ACCUMULATION LANES
  // Lane l adds sample 2n + l at pair 10 l + column, which rotation n has
  // brought there, and the sum moves on to pair 52 + 10 l + column.
  function automatic logic [7:0] add_saturate(input logic [7:0] total, input logic [7:0] value,
                                              input logic negate);
    logic [9:0] sum;
    sum = {{2{total[7]}}, total} + ({{2{value[7]}}, value} ^ {10{negate}}) + 10'(negate);
    if (!sum[9] && sum[8:7] != 2'b00) begin
      return 8'h7F;
    end else if (sum[9] && sum[8:7] != 2'b11) begin
      return 8'h80;
    end
    return sum[7:0];
  endfunction

  logic [8:0]          place;             // one-hot column, taken from the job's held value
  logic [1:0][15:0]    lane_old;
  logic [1:0][15:0]    lane_new;
  logic [SUM_BITS-1:0] rotated;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 9; c++) begin
      place[c] <= column == 4'(c);
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_old[l] = '0;
      for (int c = 0; c < 9; c++) begin
        if (place[c]) begin
          lane_old[l] = sums[16*(10*l + c) +: 16];
        end
      end
      for (int b = 0; b < 2; b++) begin
        lane_new[l][8*b +: 8] = add_saturate(lane_old[l][8*b +: 8], llr[8*(2*l + b) +: 8],
                                             scrambling[2*l + b]);
      end
    end
  end

  always_comb begin
    rotated = {sums[PAIR_STRIDE-1:0], sums[SUM_BITS-1:PAIR_STRIDE]};
    for (int c = 0; c < 9; c++) begin
      if (add && place[c]) begin
        rotated[16*(52 + c) +: 16] = lane_new[0];
        rotated[16*(62 + c) +: 16] = lane_new[1];
      end
    end
  end

  // SUM REGISTER
  // The writes go out in read order from the lowest word, which is the write
  // data itself. A write grant shifts the words down, and the first shift
  // puts the middle word in at the top, so that it is the lowest one after
  // four. The grant only enables the clock of the shift, while registers
  // choose what the sums take. A shift or load never meets a rotation.
  logic [WORD_W-1:0] word_masked;
  logic [HALF-1:0]   middle_own;
  logic [HALF-1:0]   middle_other;
  logic [WORD_W-1:0] middle_word;
  logic [WORD_W-1:0] shift_word;

  assign word_masked = clear ? '0 : word_in;
  assign middle_own = clear ? '0 : (odd ? word_in[WORD_W-1:HALF] : word_in[HALF-1:0]);
  assign middle_other = odd ? word_in[HALF-1:0] : word_in[WORD_W-1:HALF];
  assign middle_word = odd ? {sums[SUM_BITS-1:SHIFT_BITS], neighbour} : {neighbour, sums[SUM_BITS-1:SHIFT_BITS]};
  assign shift_word = store ? middle_word : word_masked;

  always_ff @(posedge clk) begin
    if (shift || rotate) begin
      sums[SHIFT_BITS-1:0] <= rotate ? rotated[SHIFT_BITS-1:0] : {shift_word, sums[SHIFT_BITS-1:WORD_W]};
    end
    if (load_middle || rotate) begin
      sums[SUM_BITS-1:SHIFT_BITS] <= rotate ? rotated[SUM_BITS-1:SHIFT_BITS] : middle_own;
    end
  end

  always_ff @(posedge clk) begin
    if (load_middle) begin
      neighbour <= middle_other;
    end
  end

  assign wdata = sums[WORD_W-1:0];

  // SOFT READS
  logic [23:0] soft_next;

  always_comb begin
    soft_next = '0;
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 48; p++) begin
        if (position == 6'(p)) begin
          soft_next[8*i +: 8] = sums[8*(48*i + p) +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      soft_valid <= 1'b0;
      soft_keep <= 1'b0;
    end else begin
      soft_valid <= soft_select;
      soft_keep <= soft_select && soft_keep_in;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_select) begin
      soft_bits <= soft_zero ? '0 : soft_next;
      for (int i = 0; i < 3; i++) begin
        soft_magnitude[8*i +: 8] <= soft_zero ? 8'd0
          : soft_next[8*i + 7] ? 8'd0 - soft_next[8*i +: 8] : soft_next[8*i +: 8];
      end
    end
  end

endmodule
