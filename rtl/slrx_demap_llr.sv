// Max-log LLRs of the resource elements of one read word, two register stages.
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
  // 64QAM: lane 6r + b is bit b of row r, two rows. 16QAM: lane 4r + b, two rows. QPSK: lanes
  // 2p + b with rows 0, 2, 1 and 3 for p = 0 to 3, so that the first slot keeps rows 0 and 2
  // and the second rows 1 and 3, each row in twelve bits.
  localparam int LLR_LANES = 12;

  // STAGE A: DISTANCES AND LANE SELECTION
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
      end
    end

    for (int l = 0; l < LLR_LANES; l++) begin
      int row;
      int bit_index;
      row = 0;
      bit_index = 0;
      raw[l] = '0;
      lane_scramble[l] = in_window[l];
      case (modulation)
        2'd2: begin
          row = l / 6;
          bit_index = l % 6;
        end
        2'd1: begin
          row = (l / 4) % 2;
          bit_index = l % 4;
        end
        default: begin
          row = ((l / 2) % 2) * 2 + (l / 4) % 2;
          bit_index = l % 2;
          lane_scramble[l] = in_window[(2 * row + bit_index) % LLR_LANES];
        end
      endcase
      if (bit_index < 2) begin
        raw[l] = 18'(value[row][bit_index % 2]);
      end else if (bit_index < 4) begin
        raw[l] = inner_distance[row % 2][bit_index % 2];
      end else begin
        raw[l] = outer_distance[row % 2][bit_index % 2];
      end
    end
  end

  logic               b_valid;
  logic               b_buffer;
  logic [8:0]         b_column;
  logic signed [17:0] b_raw [LLR_LANES];
  logic [LLR_LANES-1:0] b_scramble;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_buffer <= 1'b0;
      b_column <= '0;
      b_scramble <= '0;
      for (int l = 0; l < LLR_LANES; l++) begin
        b_raw[l] <= '0;
      end
    end else if (in_valid) begin
      b_buffer <= in_buffer;
      b_column <= in_column;
      for (int l = 0; l < LLR_LANES; l++) begin
        b_raw[l] <= raw[l];
        b_scramble[l] <= lane_scramble[l];
      end
    end
  end

  // STAGE B: WEIGHT, NARROWING TO SIX BITS, DESCRAMBLING
  // Every column but symbol 0 takes the weight 8, which is 1.0. The range is -31 to 31, so
  // negating a descrambled LLR never overflows.
  logic [3:0]         weight;
  logic [4:0]         total_shift;
  logic signed [21:0] weighted [LLR_LANES];
  logic signed [22:0] rounded [LLR_LANES];
  logic signed [5:0]  narrowed [LLR_LANES];
  logic [5:0]         llr [LLR_LANES];

  assign weight = b_column[0] ? symbol0_weight : 4'd8;
  assign total_shift = 5'(llr_shift) + 5'd3;

  always_comb begin
    for (int l = 0; l < LLR_LANES; l++) begin
      weighted[l] = b_raw[l] * $signed({1'b0, weight});
      rounded[l] = (23'(weighted[l]) + (23'sd1 <<< (total_shift - 5'd1))) >>> total_shift;
      if (rounded[l] > 23'sd31) begin
        narrowed[l] = 6'sd31;
      end else if (rounded[l] < -23'sd31) begin
        narrowed[l] = -6'sd31;
      end else begin
        narrowed[l] = rounded[l][5:0];
      end
      llr[l] = b_scramble[l] ? 6'(-narrowed[l]) : 6'(narrowed[l]);
    end
  end

  assign out_valid = b_valid;
  assign out_buffer = b_buffer;
  assign out_column = b_column;
  assign out_first = {llr[5], llr[4], llr[3], llr[2], llr[1], llr[0]};
  assign out_second = (modulation == 2'd2) ? {llr[11], llr[10], llr[9], llr[8], llr[7], llr[6]}
                                           : {12'd0, llr[7], llr[6], llr[5], llr[4]};

endmodule
