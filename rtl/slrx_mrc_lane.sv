// One resource element a cycle of two-antenna combining, six register stages.
module slrx_mrc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,              // every stage moves on together
  input  logic        symbol0,              // apply the antenna gains to the received samples
  input  logic [3:0]  mrc_shift,
  input  logic [15:0] gain_ant0,            // unsigned Q2.14
  input  logic [15:0] gain_ant1,
  input  logic [31:0] received_ant0,        // Q in [31:16], I in [15:0]
  input  logic [31:0] received_ant1,
  input  logic [31:0] near_ant0,            // estimate of the nearer DMRS symbol
  input  logic [31:0] near_ant1,
  input  logic [31:0] far_ant0,             // the other DMRS symbol, or the nearer one again
  input  logic [31:0] far_ant1,
  output logic [31:0] combined,             // Q in [31:16], I in [15:0]
  output logic [15:0] channel_gain
);

  // STAGE 1: SELECTED SAMPLES
  logic signed [15:0] y_sample [4];         // ant0 I, ant0 Q, ant1 I, ant1 Q
  logic signed [15:0] near_sample [4];
  logic signed [15:0] far_sample [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        y_sample[c] <= '0;
        near_sample[c] <= '0;
        far_sample[c] <= '0;
      end
    end else if (advance) begin
      y_sample[0] <= received_ant0[15:0];
      y_sample[1] <= received_ant0[31:16];
      y_sample[2] <= received_ant1[15:0];
      y_sample[3] <= received_ant1[31:16];
      near_sample[0] <= near_ant0[15:0];
      near_sample[1] <= near_ant0[31:16];
      near_sample[2] <= near_ant1[15:0];
      near_sample[3] <= near_ant1[31:16];
      far_sample[0] <= far_ant0[15:0];
      far_sample[1] <= far_ant0[31:16];
      far_sample[2] <= far_ant1[15:0];
      far_sample[3] <= far_ant1[31:16];
    end
  end

  // STAGE 2: GAIN PRODUCTS, FIRST INTERPOLATION SUM
  // 21845 near + 10923 far equals (21845 (2 near + far) + far) / 2, and 21845 = 5 x 17 x 257,
  // so the interpolation is a chain of shifted additions instead of two multipliers.
  logic signed [31:0] gain_product [4];
  logic signed [15:0] y_delayed [4];
  logic signed [20:0] five_sum [4];         // 5 (2 near + far)
  logic signed [15:0] far_delayed [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        gain_product[c] <= '0;
        y_delayed[c] <= '0;
        five_sum[c] <= '0;
        far_delayed[c] <= '0;
      end
    end else if (advance) begin
      for (int c = 0; c < 4; c++) begin
        gain_product[c] <= y_sample[c] * $signed({1'b0, (c < 2) ? gain_ant0 : gain_ant1});
        y_delayed[c] <= y_sample[c];
        five_sum[c] <= 21'(10 * near_sample[c]) + 21'(5 * far_sample[c]);
        far_delayed[c] <= far_sample[c];
      end
    end
  end

  // STAGE 3: GAIN NARROWING, ESTIMATES
  logic signed [32:0] interpolation_sum [4];
  logic signed [17:0] gain_rounded [4];
  logic signed [16:0] estimate_rounded [4];
  logic signed [15:0] y_scaled [4];
  logic signed [15:0] estimate [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      interpolation_sum[c] = 33'(five_sum[c]) + (33'(five_sum[c]) <<< 4) + (33'(five_sum[c]) <<< 8)
                           + (33'(five_sum[c]) <<< 12) + 33'(far_delayed[c]) + 33'sd32768;
      estimate_rounded[c] = interpolation_sum[c][32:16];
      gain_rounded[c] = 18'((gain_product[c] + 32'sd8192) >>> 14);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        y_scaled[c] <= '0;
        estimate[c] <= '0;
      end
    end else if (advance) begin
      for (int c = 0; c < 4; c++) begin
        if (!symbol0) begin
          y_scaled[c] <= y_delayed[c];
        end else if (gain_rounded[c] > 18'sd32767) begin
          y_scaled[c] <= 16'sd32767;
        end else if (gain_rounded[c] < -18'sd32768) begin
          y_scaled[c] <= -16'sd32768;
        end else begin
          y_scaled[c] <= gain_rounded[c][15:0];
        end

        if (estimate_rounded[c] > 17'sd32767) begin
          estimate[c] <= 16'sd32767;
        end else if (estimate_rounded[c] < -17'sd32768) begin
          estimate[c] <= -16'sd32768;
        end else begin
          estimate[c] <= estimate_rounded[c][15:0];
        end
      end
    end
  end

  // STAGE 4: PRODUCTS
  logic signed [31:0] real_product [4];     // hI yI, hQ yQ of both antennas
  logic signed [31:0] imag_product [4];     // hI yQ, -hQ yI of both antennas
  logic signed [31:0] power_product [4];    // hI^2, hQ^2 of both antennas

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        real_product[p] <= '0;
        imag_product[p] <= '0;
        power_product[p] <= '0;
      end
    end else if (advance) begin
      for (int a = 0; a < 2; a++) begin
        real_product[2*a] <= estimate[2*a] * y_scaled[2*a];
        real_product[2*a+1] <= estimate[2*a+1] * y_scaled[2*a+1];
        imag_product[2*a] <= estimate[2*a] * y_scaled[2*a+1];
        imag_product[2*a+1] <= estimate[2*a+1] * y_scaled[2*a];
        power_product[2*a] <= estimate[2*a] * estimate[2*a];
        power_product[2*a+1] <= estimate[2*a+1] * estimate[2*a+1];
      end
    end
  end

  // STAGE 5: SUMS OVER ANTENNAS
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic        [32:0] power_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_sum <= '0;
      imag_sum <= '0;
      power_sum <= '0;
    end else if (advance) begin
      real_sum <= 34'(real_product[0]) + 34'(real_product[1]) + 34'(real_product[2])
                + 34'(real_product[3]);
      imag_sum <= 34'(imag_product[0]) - 34'(imag_product[1]) + 34'(imag_product[2])
                - 34'(imag_product[3]);
      power_sum <= 33'(unsigned'(power_product[0])) + 33'(unsigned'(power_product[1]))
                 + 33'(unsigned'(power_product[2])) + 33'(unsigned'(power_product[3]));
    end
  end

  // STAGE 6: NARROWING BY THE COMBINING SHIFT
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
    if (!rst_n) begin
      combined <= '0;
      channel_gain <= '0;
    end else if (advance) begin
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
