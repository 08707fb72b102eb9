// One resource element a cycle of two-antenna combining, four register stages.
module slrx_mrc_lane (
  input  logic        clk,
  input  logic        advance,              // every stage moves on together
  input  logic        symbol0,              // the first multipliers scale the received samples
  input  logic        interpolated,         // a farther DMRS symbol exists
  input  logic [3:0]  mrc_shift,
  input  logic [15:0] factor_ant0,          // gain of antenna 0 in symbol 0, else 10923
  input  logic [15:0] factor_ant1,
  input  logic [31:0] received_ant0,        // Q in [31:16], I in [15:0]
  input  logic [31:0] received_ant1,
  input  logic [31:0] near_ant0,            // estimate of the nearer DMRS symbol
  input  logic [31:0] near_ant1,
  input  logic [31:0] far_ant0,             // the other DMRS symbol, unknown where there is none
  input  logic [31:0] far_ant1,
  output logic [31:0] combined,             // Q in [31:16], I in [15:0]
  output logic [15:0] channel_gain
);

  // STAGE 1: SAMPLES AND ESTIMATE DIFFERENCES
  // Components are ant0 I, ant0 Q, ant1 I, ant1 Q. The multiplier operand is the received
  // sample in symbol 0, far - near where there is a farther symbol and 0 elsewhere. These
  // registers are kept inverted, since the buffer selection gives inverted samples and the
  // inverting flop outputs then feed stage 2 straight.
  logic signed [15:0] y_sample_n [4];
  logic signed [15:0] near_sample_n [4];
  logic signed [16:0] operand_n [4];
  logic signed [15:0] y_sample [4];
  logic signed [15:0] near_sample [4];
  logic signed [16:0] operand [4];
  logic signed [15:0] received [4];
  logic signed [15:0] near [4];
  logic signed [15:0] far [4];

  assign received[0] = received_ant0[15:0];
  assign received[1] = received_ant0[31:16];
  assign received[2] = received_ant1[15:0];
  assign received[3] = received_ant1[31:16];
  assign near[0] = near_ant0[15:0];
  assign near[1] = near_ant0[31:16];
  assign near[2] = near_ant1[15:0];
  assign near[3] = near_ant1[31:16];
  assign far[0] = far_ant0[15:0];
  assign far[1] = far_ant0[31:16];
  assign far[2] = far_ant1[15:0];
  assign far[3] = far_ant1[31:16];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 4; c++) begin
        y_sample_n[c] <= ~received[c];
        near_sample_n[c] <= ~near[c];
        if (symbol0) begin
          operand_n[c] <= ~17'(received[c]);
        end else if (interpolated) begin
          operand_n[c] <= ~(17'(far[c]) - 17'(near[c]));
        end else begin
          operand_n[c] <= '1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      y_sample[c] = ~y_sample_n[c];
      near_sample[c] = ~near_sample_n[c];
      operand[c] = ~operand_n[c];
    end
  end

  // STAGE 2: SCALED SAMPLES AND ESTIMATES
  // 21845 near + 10923 far equals 2^15 near + 10923 (far - near), so one multiplier per
  // component interpolates, and in symbol 0, where no estimate is interpolated, it scales the
  // received sample by its Q2.14 gain. The estimate never leaves the 16-bit range.
  logic signed [31:0] scaled_product [4];
  logic signed [17:0] gain_rounded [4];
  logic signed [15:0] y_scaled [4];
  logic signed [15:0] estimate [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      scaled_product[c] = $signed({1'b0, (c < 2) ? factor_ant0 : factor_ant1}) * operand[c];
      if (symbol0) begin
        scaled_product[c] = scaled_product[c] + 32'sd8192;
      end else begin
        scaled_product[c] = scaled_product[c] + 32'($signed({near_sample[c], 15'd0})) + 32'sd16384;
      end
      gain_rounded[c] = scaled_product[c][31:14];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 4; c++) begin
        if (!symbol0) begin
          y_scaled[c] <= y_sample[c];
          estimate[c] <= scaled_product[c][30:15];
        end else begin
          estimate[c] <= near_sample[c];
          if (gain_rounded[c] > 18'sd32767) begin
            y_scaled[c] <= 16'sd32767;
          end else if (gain_rounded[c] < -18'sd32768) begin
            y_scaled[c] <= -16'sd32768;
          end else begin
            y_scaled[c] <= gain_rounded[c][15:0];
          end
        end
      end
    end
  end

  // STAGE 3: SUMS OF PRODUCTS OVER BOTH ANTENNAS
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic        [32:0] power_sum;

  always_ff @(posedge clk) begin
    if (advance) begin
      real_sum <= 34'(estimate[0] * y_scaled[0]) + 34'(estimate[1] * y_scaled[1])
                + 34'(estimate[2] * y_scaled[2]) + 34'(estimate[3] * y_scaled[3]);
      imag_sum <= 34'(estimate[0] * y_scaled[1]) - 34'(estimate[1] * y_scaled[0])
                + 34'(estimate[2] * y_scaled[3]) - 34'(estimate[3] * y_scaled[2]);
      power_sum <= 33'(unsigned'(32'(estimate[0] * estimate[0])))
                 + 33'(unsigned'(32'(estimate[1] * estimate[1])))
                 + 33'(unsigned'(32'(estimate[2] * estimate[2])))
                 + 33'(unsigned'(32'(estimate[3] * estimate[3])));
    end
  end

  // STAGE 4: NARROWING BY THE COMBINING SHIFT
  logic signed [33:0] round_bias;
  logic signed [34:0] real_shifted;
  logic signed [34:0] imag_shifted;
  logic        [33:0] power_shifted;

  always_comb begin
    round_bias = (mrc_shift == 4'd0) ? 34'sd0 : (34'sd1 <<< (mrc_shift - 4'd1));
    real_shifted = (35'(real_sum) + 35'(round_bias)) >>> mrc_shift;
    imag_shifted = (35'(imag_sum) + 35'(round_bias)) >>> mrc_shift;
    power_shifted = (34'(power_sum) + 34'(round_bias)) >> mrc_shift;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (real_shifted > 35'sd32767) begin
        combined[15:0] <= 16'h7FFF;
      end else if (real_shifted < -35'sd32768) begin
        combined[15:0] <= 16'h8000;
      end else begin
        combined[15:0] <= real_shifted[15:0];
      end

      if (imag_shifted > 35'sd32767) begin
        combined[31:16] <= 16'h7FFF;
      end else if (imag_shifted < -35'sd32768) begin
        combined[31:16] <= 16'h8000;
      end else begin
        combined[31:16] <= imag_shifted[15:0];
      end

      if (power_shifted > 34'd65535) begin
        channel_gain <= 16'hFFFF;
      end else begin
        channel_gain <= power_shifted[15:0];
      end
    end
  end

endmodule
