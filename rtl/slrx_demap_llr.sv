// Eight max-log LLRs a cycle from four resource elements, five register stages.
module slrx_demap_llr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,                // abort: drop every beat in flight
  input  logic [1:0]  modulation,
  input  logic [3:0]  llr_shift,
  input  logic [3:0]  symbol0_weight,       // unsigned Q1.3
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_part,              // beat of the four resource elements, 0 to Qm/2 - 1
  input  logic [31:0] in_sample [4],        // Q in [31:16], I in [15:0]
  input  logic [15:0] in_inner [4],
  input  logic [15:0] in_outer [4],
  input  logic [3:0]  in_gap,
  input  logic [3:0]  in_column0,
  input  logic [5:0]  in_scramble [4],
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [47:0] out_data              // LLR j in bits 6j + 5 to 6j
);

  // STAGE A: RESOURCE ELEMENTS
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [1:0]  a_part;
  logic [31:0] a_sample [4];
  logic [15:0] a_inner [4];
  logic [15:0] a_outer [4];
  logic [3:0]  a_gap;
  logic [3:0]  a_column0;
  logic [5:0]  a_scramble [4];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_part <= '0;
      a_gap <= '0;
      a_column0 <= '0;
      for (int p = 0; p < 4; p++) begin
        a_sample[p] <= '0;
        a_inner[p] <= '0;
        a_outer[p] <= '0;
        a_scramble[p] <= '0;
      end
    end else begin
      a_valid <= in_valid;
      a_first <= in_first;
      a_last <= in_last;
      a_part <= in_part;
      a_gap <= in_gap;
      a_column0 <= in_column0;
      for (int p = 0; p < 4; p++) begin
        a_sample[p] <= in_sample[p];
        a_inner[p] <= in_inner[p];
        a_outer[p] <= in_outer[p];
        a_scramble[p] <= in_scramble[p];
      end
    end
  end

  // STAGE B: INNER DISTANCE
  // |x| is x XOR its sign plus the sign, so T1 - |x| is one subtraction of two terms.
  logic signed [15:0] b_value [4][2];       // [element][I, Q]
  logic signed [17:0] b_inner_distance [4][2];
  logic        [15:0] b_outer [4];
  logic               b_valid;
  logic               b_first;
  logic               b_last;
  logic        [1:0]  b_part;
  logic        [3:0]  b_gap;
  logic        [3:0]  b_column0;
  logic        [5:0]  b_scramble [4];
  logic signed [17:0] inner_distance [4][2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        logic [15:0] component;
        logic [15:0] folded;
        component = a_sample[p][16*k +: 16];
        folded = component ^ {16{component[15]}};
        inner_distance[p][k] = $signed({2'b00, a_inner[p]}) - $signed({2'b00, folded})
                             - $signed({17'd0, component[15]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      b_part <= '0;
      b_gap <= '0;
      b_column0 <= '0;
      for (int p = 0; p < 4; p++) begin
        b_outer[p] <= '0;
        b_scramble[p] <= '0;
        for (int k = 0; k < 2; k++) begin
          b_value[p][k] <= '0;
          b_inner_distance[p][k] <= '0;
        end
      end
    end else begin
      b_valid <= a_valid;
      b_first <= a_first;
      b_last <= a_last;
      b_part <= a_part;
      b_gap <= a_gap;
      b_column0 <= a_column0;
      for (int p = 0; p < 4; p++) begin
        b_outer[p] <= a_outer[p];
        b_scramble[p] <= a_scramble[p];
        for (int k = 0; k < 2; k++) begin
          b_value[p][k] <= a_sample[p][16*k +: 16];
          b_inner_distance[p][k] <= inner_distance[p][k];
        end
      end
    end
  end

  // STAGE C: OUTER DISTANCE, LANE SELECTION, WEIGHT
  // Every column but symbol 0 takes the weight 8, which is 1.0, so all LLRs narrow alike.
  logic signed [17:0] outer_distance [4][2];
  logic signed [17:0] c_raw [8];
  logic        [3:0]  c_weight [8];
  logic        [7:0]  c_gap;
  logic        [7:0]  c_scramble;
  logic               c_valid;
  logic               c_first;
  logic               c_last;
  logic signed [17:0] raw [8];
  logic        [3:0]  lane_weight [8];
  logic        [7:0]  lane_gap;
  logic        [7:0]  lane_scramble;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        logic [17:0] folded;
        folded = b_inner_distance[p][k] ^ {18{b_inner_distance[p][k][17]}};
        outer_distance[p][k] = $signed({2'b00, b_outer[p]}) - $signed(folded)
                             - $signed({17'd0, b_inner_distance[p][k][17]});
      end
    end

    // LLR j of the beat is bit b of element p, with t = 8 part + j = Qm p + b.
    for (int j = 0; j < 8; j++) begin
      logic [4:0] position;
      logic [1:0] element;
      logic [2:0] bit_index;
      position = 5'(8 * b_part + j);
      case (modulation)
        2'd1: begin
          element = position[3:2];
          bit_index = {1'b0, position[1:0]};
        end
        2'd2: begin
          element = 2'(position / 5'd6);
          bit_index = 3'(position % 5'd6);
        end
        default: begin
          element = 2'(j / 2);
          bit_index = 3'(j % 2);
        end
      endcase

      if (bit_index < 3'd2) begin
        raw[j] = 18'(b_value[element][bit_index[0]]);
      end else if (bit_index < 3'd4) begin
        raw[j] = b_inner_distance[element][bit_index[0]];
      end else begin
        raw[j] = outer_distance[element][bit_index[0]];
      end
      lane_weight[j] = b_column0[element] ? symbol0_weight : 4'd8;
      lane_gap[j] = b_gap[element];
      lane_scramble[j] = b_scramble[element][bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
      c_gap <= '0;
      c_scramble <= '0;
      for (int j = 0; j < 8; j++) begin
        c_raw[j] <= '0;
        c_weight[j] <= '0;
      end
    end else begin
      c_valid <= b_valid;
      c_first <= b_first;
      c_last <= b_last;
      c_gap <= lane_gap;
      c_scramble <= lane_scramble;
      for (int j = 0; j < 8; j++) begin
        c_raw[j] <= raw[j];
        c_weight[j] <= lane_weight[j];
      end
    end
  end

  // STAGE D: SYMBOL-0 WEIGHT
  logic signed [21:0] d_weighted [8];
  logic        [7:0]  d_gap;
  logic        [7:0]  d_scramble;
  logic               d_valid;
  logic               d_first;
  logic               d_last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last <= 1'b0;
      d_gap <= '0;
      d_scramble <= '0;
      for (int j = 0; j < 8; j++) begin
        d_weighted[j] <= '0;
      end
    end else begin
      d_valid <= c_valid;
      d_first <= c_first;
      d_last <= c_last;
      d_gap <= c_gap;
      d_scramble <= c_scramble;
      for (int j = 0; j < 8; j++) begin
        d_weighted[j] <= c_raw[j] * $signed({1'b0, c_weight[j]});
      end
    end
  end

  // STAGE E: NARROWING TO SIX BITS AND DESCRAMBLING
  // The range is -31 to 31, so negating a descrambled LLR never overflows.
  logic signed [22:0] rounded [8];
  logic signed [5:0]  narrowed [8];
  logic        [4:0]  total_shift;

  assign total_shift = 5'(llr_shift) + 5'd3;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rounded[j] = (23'(d_weighted[j]) + (23'sd1 <<< (total_shift - 5'd1))) >>> total_shift;
      if (rounded[j] > 23'sd31) begin
        narrowed[j] = 6'sd31;
      end else if (rounded[j] < -23'sd31) begin
        narrowed[j] = -6'sd31;
      end else begin
        narrowed[j] = rounded[j][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= d_valid;
      out_first <= d_first;
      out_last <= d_last;
      for (int j = 0; j < 8; j++) begin
        if (d_gap[j]) begin
          out_data[6*j +: 6] <= '0;
        end else if (d_scramble[j]) begin
          out_data[6*j +: 6] <= -narrowed[j];
        end else begin
          out_data[6*j +: 6] <= narrowed[j];
        end
      end
    end
  end

endmodule
