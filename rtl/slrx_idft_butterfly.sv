// Inverse DFT butterfly of radix 1 to 6, or 1 to 3 when FULL is 0, in four pipeline stages.
module slrx_idft_butterfly #(
  parameter bit FULL = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  radix,
  input  logic [1:0]  shift,
  input  logic [31:0] in_sample [6],
  output logic        out_valid,
  output logic [31:0] out_sample [6]
);

  localparam int INPUTS = 6;
  localparam int EXACT_W = 18;
  localparam int WIDE_W = 37;

  // Q15 constants
  localparam logic signed [17:0] SQRT3_HALF = 18'sd28378;
  localparam logic signed [17:0] FIVE_B = 18'sd18318;
  localparam logic signed [17:0] FIVE_P = 18'sd19261;
  localparam logic signed [17:0] FIVE_Q = 18'sd11904;
  localparam logic signed [17:0] FIVE_R = 18'sd50425;

  // Rounds half up by `bits` (0, 1, 2, 15, 16 or 17), then saturates to 16 bits.
  function automatic logic [15:0] narrow(input logic signed [WIDE_W-1:0] value, input logic [4:0] bits);
    logic signed [WIDE_W-1:0] rounded;
    case (bits)
      5'd1: rounded = (value + WIDE_W'(1)) >>> 1;
      5'd2: rounded = (value + WIDE_W'(2)) >>> 2;
      5'd15: rounded = (value + WIDE_W'(16384)) >>> 15;
      5'd16: rounded = (value + WIDE_W'(32768)) >>> 16;
      5'd17: rounded = (value + WIDE_W'(65536)) >>> 17;
      default: rounded = value;
    endcase
    if (rounded > WIDE_W'(32767)) begin
      return 16'h7fff;
    end else if (rounded < -WIDE_W'(32768)) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // INPUT REGISTERS
  logic               valid_1;
  logic [2:0]         radix_1;
  logic [1:0]         shift_1;
  logic signed [15:0] re_1 [INPUTS];
  logic signed [15:0] im_1 [INPUTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      radix_1 <= '0;
      shift_1 <= '0;
      for (int i = 0; i < INPUTS; i++) begin
        re_1[i] <= '0;
        im_1[i] <= '0;
      end
    end else begin
      valid_1 <= in_valid;
      radix_1 <= radix;
      shift_1 <= shift;
      for (int i = 0; i < INPUTS; i++) begin
        re_1[i] <= signed'(in_sample[i][15:0]);
        im_1[i] <= signed'(in_sample[i][31:16]);
      end
    end
  end

  // PRE-ADDITIONS
  // The meaning of each g register depends on the radix: the exact outputs for radix 1, 2 and 4,
  // a, b + c and b - c for radix 3, x0, t1 + t2, t1 - t2, t3 + t4, t3 and t4 for radix 5, and the
  // radix-3 terms of the even and odd halves for radix 6.
  logic signed [EXACT_W-1:0] a_re [6];
  logic signed [EXACT_W-1:0] a_im [6];
  logic signed [EXACT_W-1:0] first_re [6];
  logic signed [EXACT_W-1:0] first_im [6];
  logic signed [EXACT_W-1:0] g_re [INPUTS];
  logic signed [EXACT_W-1:0] g_im [INPUTS];
  logic signed [EXACT_W-1:0] g_re_2 [INPUTS];
  logic signed [EXACT_W-1:0] g_im_2 [INPUTS];
  logic                      valid_2;
  logic [2:0]                radix_2;
  logic [1:0]                shift_2;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      a_re[i] = EXACT_W'(re_1[i]);
      a_im[i] = EXACT_W'(im_1[i]);
    end

    for (int i = 0; i < 6; i++) begin
      first_re[i] = '0;
      first_im[i] = '0;
    end
    for (int i = 0; i < INPUTS; i++) begin
      g_re[i] = '0;
      g_im[i] = '0;
    end

    case (radix_1)
      3'd2: begin
        g_re[0] = a_re[0] + a_re[1];
        g_im[0] = a_im[0] + a_im[1];
        g_re[1] = a_re[0] - a_re[1];
        g_im[1] = a_im[0] - a_im[1];
      end
      3'd3: begin
        g_re[0] = a_re[0];
        g_im[0] = a_im[0];
        g_re[1] = a_re[1] + a_re[2];
        g_im[1] = a_im[1] + a_im[2];
        g_re[2] = a_re[1] - a_re[2];
        g_im[2] = a_im[1] - a_im[2];
      end
      default: begin
        g_re[0] = a_re[0];
        g_im[0] = a_im[0];
      end
    endcase

    if (FULL) begin
      case (radix_1)
        3'd4: begin
          first_re[0] = a_re[0] + a_re[2];
          first_im[0] = a_im[0] + a_im[2];
          first_re[1] = a_re[0] - a_re[2];
          first_im[1] = a_im[0] - a_im[2];
          first_re[2] = a_re[1] + a_re[3];
          first_im[2] = a_im[1] + a_im[3];
          first_re[3] = a_re[1] - a_re[3];
          first_im[3] = a_im[1] - a_im[3];
          g_re[0] = first_re[0] + first_re[2];
          g_im[0] = first_im[0] + first_im[2];
          g_re[1] = first_re[1] - first_im[3];
          g_im[1] = first_im[1] + first_re[3];
          g_re[2] = first_re[0] - first_re[2];
          g_im[2] = first_im[0] - first_im[2];
          g_re[3] = first_re[1] + first_im[3];
          g_im[3] = first_im[1] - first_re[3];
        end
        3'd5: begin
          first_re[0] = a_re[1] + a_re[4];
          first_im[0] = a_im[1] + a_im[4];
          first_re[1] = a_re[2] + a_re[3];
          first_im[1] = a_im[2] + a_im[3];
          first_re[2] = a_re[1] - a_re[4];
          first_im[2] = a_im[1] - a_im[4];
          first_re[3] = a_re[2] - a_re[3];
          first_im[3] = a_im[2] - a_im[3];
          g_re[0] = a_re[0];
          g_im[0] = a_im[0];
          g_re[1] = first_re[0] + first_re[1];
          g_im[1] = first_im[0] + first_im[1];
          g_re[2] = first_re[0] - first_re[1];
          g_im[2] = first_im[0] - first_im[1];
          g_re[3] = first_re[2] + first_re[3];
          g_im[3] = first_im[2] + first_im[3];
          g_re[4] = first_re[2];
          g_im[4] = first_im[2];
          g_re[5] = first_re[3];
          g_im[5] = first_im[3];
        end
        3'd6: begin
          first_re[0] = a_re[0] + a_re[3];
          first_im[0] = a_im[0] + a_im[3];
          first_re[1] = a_re[2] + a_re[5];
          first_im[1] = a_im[2] + a_im[5];
          first_re[2] = a_re[4] + a_re[1];
          first_im[2] = a_im[4] + a_im[1];
          first_re[3] = a_re[0] - a_re[3];
          first_im[3] = a_im[0] - a_im[3];
          first_re[4] = a_re[2] - a_re[5];
          first_im[4] = a_im[2] - a_im[5];
          first_re[5] = a_re[4] - a_re[1];
          first_im[5] = a_im[4] - a_im[1];
          g_re[0] = first_re[0];
          g_im[0] = first_im[0];
          g_re[1] = first_re[1] + first_re[2];
          g_im[1] = first_im[1] + first_im[2];
          g_re[2] = first_re[1] - first_re[2];
          g_im[2] = first_im[1] - first_im[2];
          g_re[3] = first_re[3];
          g_im[3] = first_im[3];
          g_re[4] = first_re[4] + first_re[5];
          g_im[4] = first_im[4] + first_im[5];
          g_re[5] = first_re[4] - first_re[5];
          g_im[5] = first_im[4] - first_im[5];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      radix_2 <= '0;
      shift_2 <= '0;
      for (int i = 0; i < INPUTS; i++) begin
        g_re_2[i] <= '0;
        g_im_2[i] <= '0;
      end
    end else begin
      valid_2 <= valid_1;
      radix_2 <= radix_1;
      shift_2 <= shift_1;
      for (int i = 0; i < INPUTS; i++) begin
        g_re_2[i] <= g_re[i];
        g_im_2[i] <= g_im[i];
      end
    end
  end

  // CONSTANT PRODUCTS
  // Values carry 15 fraction bits from here on for radix 3, 5 and 6.
  logic signed [WIDE_W-1:0] g_wide_re [INPUTS];
  logic signed [WIDE_W-1:0] g_wide_im [INPUTS];
  logic signed [WIDE_W-1:0] h_re [INPUTS];
  logic signed [WIDE_W-1:0] h_im [INPUTS];
  logic signed [WIDE_W-1:0] h_re_3 [INPUTS];
  logic signed [WIDE_W-1:0] h_im_3 [INPUTS];
  logic                     valid_3;
  logic [2:0]               radix_3;
  logic [4:0]               fraction_3;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      g_wide_re[i] = WIDE_W'(g_re_2[i]);
      g_wide_im[i] = WIDE_W'(g_im_2[i]);
      h_re[i] = g_wide_re[i];
      h_im[i] = g_wide_im[i];
    end

    if (radix_2 == 3'd3) begin
      h_re[0] = (g_wide_re[0] + g_wide_re[1]) <<< 15;
      h_im[0] = (g_wide_im[0] + g_wide_im[1]) <<< 15;
      h_re[1] = (g_wide_re[0] <<< 15) - (g_wide_re[1] <<< 14);
      h_im[1] = (g_wide_im[0] <<< 15) - (g_wide_im[1] <<< 14);
      h_re[2] = g_wide_re[2] * WIDE_W'(SQRT3_HALF);
      h_im[2] = g_wide_im[2] * WIDE_W'(SQRT3_HALF);
    end

    if (FULL) begin
      case (radix_2)
        3'd5: begin
          h_re[0] = (g_wide_re[0] + g_wide_re[1]) <<< 15;
          h_im[0] = (g_wide_im[0] + g_wide_im[1]) <<< 15;
          h_re[1] = (g_wide_re[0] <<< 15) - (g_wide_re[1] <<< 13);
          h_im[1] = (g_wide_im[0] <<< 15) - (g_wide_im[1] <<< 13);
          h_re[2] = g_wide_re[2] * WIDE_W'(FIVE_B);
          h_im[2] = g_wide_im[2] * WIDE_W'(FIVE_B);
          h_re[3] = g_wide_re[3] * WIDE_W'(FIVE_P);
          h_im[3] = g_wide_im[3] * WIDE_W'(FIVE_P);
          h_re[4] = g_wide_re[4] * WIDE_W'(FIVE_Q);
          h_im[4] = g_wide_im[4] * WIDE_W'(FIVE_Q);
          h_re[5] = g_wide_re[5] * WIDE_W'(FIVE_R);
          h_im[5] = g_wide_im[5] * WIDE_W'(FIVE_R);
        end
        3'd6: begin
          h_re[0] = (g_wide_re[0] + g_wide_re[1]) <<< 15;
          h_im[0] = (g_wide_im[0] + g_wide_im[1]) <<< 15;
          h_re[1] = (g_wide_re[0] <<< 15) - (g_wide_re[1] <<< 14);
          h_im[1] = (g_wide_im[0] <<< 15) - (g_wide_im[1] <<< 14);
          h_re[2] = g_wide_re[2] * WIDE_W'(SQRT3_HALF);
          h_im[2] = g_wide_im[2] * WIDE_W'(SQRT3_HALF);
          h_re[3] = (g_wide_re[3] + g_wide_re[4]) <<< 15;
          h_im[3] = (g_wide_im[3] + g_wide_im[4]) <<< 15;
          h_re[4] = (g_wide_re[3] <<< 15) - (g_wide_re[4] <<< 14);
          h_im[4] = (g_wide_im[3] <<< 15) - (g_wide_im[4] <<< 14);
          h_re[5] = g_wide_re[5] * WIDE_W'(SQRT3_HALF);
          h_im[5] = g_wide_im[5] * WIDE_W'(SQRT3_HALF);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      radix_3 <= '0;
      fraction_3 <= '0;
      for (int i = 0; i < INPUTS; i++) begin
        h_re_3[i] <= '0;
        h_im_3[i] <= '0;
      end
    end else begin
      valid_3 <= valid_2;
      radix_3 <= radix_2;
      if (radix_2 == 3'd3 || radix_2 == 3'd5 || radix_2 == 3'd6) begin
        fraction_3 <= 5'd15 + {3'd0, shift_2};
      end else begin
        fraction_3 <= {3'd0, shift_2};
      end
      for (int i = 0; i < INPUTS; i++) begin
        h_re_3[i] <= h_re[i];
        h_im_3[i] <= h_im[i];
      end
    end
  end

  // FINAL SUMS AND NARROWING
  logic signed [WIDE_W-1:0] x_re [6];
  logic signed [WIDE_W-1:0] x_im [6];
  logic signed [WIDE_W-1:0] even_re [2];
  logic signed [WIDE_W-1:0] even_im [2];
  logic signed [WIDE_W-1:0] odd_re [2];
  logic signed [WIDE_W-1:0] odd_im [2];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      x_re[i] = '0;
      x_im[i] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      even_re[i] = '0;
      even_im[i] = '0;
      odd_re[i] = '0;
      odd_im[i] = '0;
    end

    case (radix_3)
      3'd3: begin
        x_re[0] = h_re_3[0];
        x_im[0] = h_im_3[0];
        x_re[1] = h_re_3[1] - h_im_3[2];
        x_im[1] = h_im_3[1] + h_re_3[2];
        x_re[2] = h_re_3[1] + h_im_3[2];
        x_im[2] = h_im_3[1] - h_re_3[2];
      end
      default: begin
        for (int i = 0; i < INPUTS; i++) begin
          x_re[i] = h_re_3[i];
          x_im[i] = h_im_3[i];
        end
      end
    endcase

    if (FULL) begin
      case (radix_3)
        3'd5: begin
            even_re[0] = h_re_3[1] + h_re_3[2];
          even_im[0] = h_im_3[1] + h_im_3[2];
          even_re[1] = h_re_3[1] - h_re_3[2];
          even_im[1] = h_im_3[1] - h_im_3[2];
          odd_re[0] = h_re_3[3] + h_re_3[4];
          odd_im[0] = h_im_3[3] + h_im_3[4];
          odd_re[1] = h_re_3[3] - h_re_3[5];
          odd_im[1] = h_im_3[3] - h_im_3[5];
          x_re[0] = h_re_3[0];
          x_im[0] = h_im_3[0];
          x_re[1] = even_re[0] - odd_im[0];
          x_im[1] = even_im[0] + odd_re[0];
          x_re[4] = even_re[0] + odd_im[0];
          x_im[4] = even_im[0] - odd_re[0];
          x_re[2] = even_re[1] - odd_im[1];
          x_im[2] = even_im[1] + odd_re[1];
          x_re[3] = even_re[1] + odd_im[1];
          x_im[3] = even_im[1] - odd_re[1];
        end
        3'd6: begin
            x_re[0] = h_re_3[0];
          x_im[0] = h_im_3[0];
          x_re[3] = h_re_3[3];
          x_im[3] = h_im_3[3];
          x_re[4] = h_re_3[1] - h_im_3[2];
          x_im[4] = h_im_3[1] + h_re_3[2];
          x_re[2] = h_re_3[1] + h_im_3[2];
          x_im[2] = h_im_3[1] - h_re_3[2];
          x_re[1] = h_re_3[4] - h_im_3[5];
          x_im[1] = h_im_3[4] + h_re_3[5];
          x_re[5] = h_re_3[4] + h_im_3[5];
          x_im[5] = h_im_3[4] - h_re_3[5];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      for (int i = 0; i < 6; i++) begin
        out_sample[i] <= '0;
      end
    end else begin
      out_valid <= valid_3;
      for (int i = 0; i < 6; i++) begin
        out_sample[i] <= {narrow(x_im[i], fraction_3), narrow(x_re[i], fraction_3)};
      end
    end
  end

endmodule
