// Max-log LLRs of the resource elements of one read word, three register stages.
module slrx_demap_llr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,                // abort: drop the read in flight
  input  logic [1:0]  modulation,
  input  logic [3:0]  llr_shift,
  input  logic [3:0]  symbol0_weight,       // unsigned Q1.3
  input  logic        in_valid,
  input  logic        in_buffer,
  input  logic [8:0]  in_column,            // one-hot
  input  logic [31:0] in_sample [4],        // rows of the read in order, Q in [31:16], I in [15:0]
  input  logic [17:0] in_level,             // product of the column's thresholds over 2^(e - 2)
  input  logic [11:0] in_window,            // next scrambling bits of the column, c(i) in bit 0
  output logic        out_valid,
  output logic        out_buffer,
  output logic [8:0]  out_column,
  output logic [35:0] out_first,            // LLRs of the first stored slot, LLR b in bits 6b + 5 to 6b
  output logic [35:0] out_second
);

  // LANES
  // Lane 6r + 2t + k is component k (I, Q) of row r, as the sample for t = 0, T1 - |x| for
  // t = 1 and T2 - |T1 - |x|| for t = 2, which is bit 2t + k of the row in 16QAM and 64QAM.
  // QPSK has four rows and no distances, so lanes t = 1 take rows 2 and 3 instead. The first
  // slot is then lanes 0 to 5 and the second lanes 6 to 11 for every modulation.
  localparam int LLR_LANES = 12;

  // STAGE A: DISTANCES
  // |x| is x XOR its sign plus the sign, so T - |x| is one subtraction of two terms.
  logic [17:0]        coarse;
  logic [16:0]        fine;
  logic [15:0]        inner;                // T1
  logic [15:0]        outer;                // T2
  logic signed [15:0] value [4][2];         // [row][I, Q]
  logic signed [17:0] inner_distance [2][2];
  logic signed [17:0] outer_distance [2][2];
  logic signed [17:0] raw [LLR_LANES];
  logic               lane_scramble [LLR_LANES];

  always_comb begin
    coarse = 18'((19'(in_level) + 19'd1) >> 1);
    fine = 17'((19'(in_level) + 19'd2) >> 2);
    outer = fine[16] ? 16'hFFFF : fine[15:0];
    if (modulation == 2'd2) begin
      inner = (coarse[17:16] != 2'b00) ? 16'hFFFF : coarse[15:0];
    end else begin
      inner = outer;
    end

    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 2; k++) begin
        value[r][k] = in_sample[r][16*k +: 16];
      end
    end

    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 2; k++) begin
        logic [15:0] folded;
        logic [17:0] folded_inner;
        folded = value[r][k] ^ {16{value[r][k][15]}};
        inner_distance[r][k] = $signed({2'b00, inner}) - $signed({2'b00, folded})
                             - $signed({17'd0, value[r][k][15]});
        folded_inner = inner_distance[r][k] ^ {18{inner_distance[r][k][17]}};
        outer_distance[r][k] = $signed({2'b00, outer}) - $signed(folded_inner)
                             - $signed({17'd0, inner_distance[r][k][17]});

        raw[6*r + k] = 18'(value[r][k]);
        raw[6*r + 4 + k] = outer_distance[r][k];
        if (modulation == 2'd0) begin
          raw[6*r + 2 + k] = 18'(value[r + 2][k]);
        end else begin
          raw[6*r + 2 + k] = inner_distance[r][k];
        end

        for (int t = 0; t < 3; t++) begin
          case (modulation)
            2'd2: lane_scramble[6*r + 2*t + k] = in_window[6*r + 2*t + k];
            2'd1: lane_scramble[6*r + 2*t + k] = in_window[(4*r + 2*t + k) % LLR_LANES];
            default: lane_scramble[6*r + 2*t + k] = in_window[(2*(r + 2*t) + k) % LLR_LANES];
          endcase
        end
      end
    end
  end

  logic               b_valid;
  logic               b_buffer;
  logic [8:0]         b_column;
  logic signed [17:0] b_raw [LLR_LANES];
  logic [LLR_LANES-1:0] b_scramble;
  logic [3:0]         b_weight;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= in_valid;
    end
  end

  // Data stages have no reset: only their valid bits matter.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      b_buffer <= in_buffer;
      b_column <= in_column;
      b_weight <= in_column[0] ? symbol0_weight : 4'd8;
      for (int l = 0; l < LLR_LANES; l++) begin
        b_raw[l] <= raw[l];
        b_scramble[l] <= lane_scramble[l];
      end
    end
  end

  // STAGE B: WEIGHT AND SHIFT
  // Every column but symbol 0 takes the weight 8, which is 1.0, chosen a stage early.
  // Rounding half up by t bits is (floor(v / 2^(t - 1)) + 1) >> 1, so the shift comes first
  // and only seven bits and the two saturation flags go on.
  logic [4:0]         first_shift;
  logic signed [21:0] weighted [LLR_LANES];
  logic signed [21:0] shifted [LLR_LANES];

  assign first_shift = 5'(llr_shift) + 5'd2;

  always_comb begin
    for (int l = 0; l < LLR_LANES; l++) begin
      weighted[l] = b_raw[l] * $signed({1'b0, b_weight});
      shifted[l] = weighted[l] >>> first_shift;
    end
  end

  logic                 c_valid;
  logic                 c_buffer;
  logic [8:0]           c_column;
  logic signed [6:0]    c_shifted [LLR_LANES];
  logic [LLR_LANES-1:0] c_high;             // above 62: saturates to 31
  logic [LLR_LANES-1:0] c_low;              // below -63: saturates to -31
  logic [LLR_LANES-1:0] c_scramble;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_buffer <= b_buffer;
      c_column <= b_column;
      c_scramble <= b_scramble;
      for (int l = 0; l < LLR_LANES; l++) begin
        c_shifted[l] <= shifted[l][6:0];
        c_high[l] <= (shifted[l] > 22'sd62);
        c_low[l] <= (shifted[l] < -22'sd63);
      end
    end
  end

  // STAGE C: ROUNDING, SATURATION, DESCRAMBLING
  // The range is -31 to 31, so negating a descrambled LLR never overflows.
  logic signed [6:0]  halved [LLR_LANES];
  logic signed [5:0]  narrowed [LLR_LANES];
  logic [5:0]         llr [LLR_LANES];

  always_comb begin
    for (int l = 0; l < LLR_LANES; l++) begin
      halved[l] = (c_shifted[l] + 7'sd1) >>> 1;
      if (c_high[l]) begin
        narrowed[l] = 6'sd31;
      end else if (c_low[l]) begin
        narrowed[l] = -6'sd31;
      end else begin
        narrowed[l] = halved[l][5:0];
      end
      llr[l] = c_scramble[l] ? 6'(-narrowed[l]) : 6'(narrowed[l]);
    end
  end

  assign out_valid = c_valid;
  assign out_buffer = c_buffer;
  assign out_column = c_column;
  assign out_first = {llr[5], llr[4], llr[3], llr[2], llr[1], llr[0]};
  assign out_second = {llr[11], llr[10], llr[9], llr[8], llr[7], llr[6]};

endmodule
