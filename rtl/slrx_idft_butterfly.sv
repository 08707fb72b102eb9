// Inverse DFT butterfly of radix 2 to 6, or two of radix 2 or 3, with its outputs narrowed after two stages.
module slrx_idft_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,            // keep both stages while the outputs cannot be taken
  input  logic        in_valid,
  input  logic [2:0]  radix,
  input  logic [1:0]  shift,
  input  logic [31:0] in_sample [6],   // a pair takes its second butterfly on inputs 3 to 5
  output logic        out_valid,
  output logic [31:0] out_sample [6]   // a pair gives its second butterfly on outputs 3 to 5
);

  localparam int G_W = 18;
  localparam int NARROW_W = 20;
  localparam int WIDE_W = 35;

  // Q15 constants
  localparam logic signed [16:0] SQRT3_HALF = 17'sd28378;
  localparam logic signed [16:0] FIVE_B = 17'sd18318;
  localparam logic signed [16:0] FIVE_P = 17'sd19261;
  localparam logic signed [16:0] FIVE_Q = 17'sd11904;
  localparam logic signed [16:0] FIVE_R = 17'sd50425;

  // PRE-ADDITIONS
  // Radix 3 and 6 leave a, b + c and b - c of two three-point halves, radix 5 leaves x0, t1 + t2,
  // t1 - t2, t3 + t4, t3 and t4, radix 2 and 4 leave their exact outputs.
  logic signed [15:0]    x_re [6];
  logic signed [15:0]    x_im [6];
  logic signed [16:0]    half_re [6];
  logic signed [16:0]    half_im [6];
  logic signed [16:0]    t_re [4];
  logic signed [16:0]    t_im [4];
  logic signed [G_W-1:0] g_re [6];
  logic signed [G_W-1:0] g_im [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      x_re[i] = signed'(in_sample[i][15:0]);
      x_im[i] = signed'(in_sample[i][31:16]);
    end

    // three-point halves: the 2 by 3 prime-factor split for radix 6, else inputs 0-2 and 3-5
    if (radix == 3'd6) begin
      half_re[0] = 17'(x_re[0]) + 17'(x_re[3]);
      half_im[0] = 17'(x_im[0]) + 17'(x_im[3]);
      half_re[1] = 17'(x_re[2]) + 17'(x_re[5]);
      half_im[1] = 17'(x_im[2]) + 17'(x_im[5]);
      half_re[2] = 17'(x_re[4]) + 17'(x_re[1]);
      half_im[2] = 17'(x_im[4]) + 17'(x_im[1]);
      half_re[3] = 17'(x_re[0]) - 17'(x_re[3]);
      half_im[3] = 17'(x_im[0]) - 17'(x_im[3]);
      half_re[4] = 17'(x_re[2]) - 17'(x_re[5]);
      half_im[4] = 17'(x_im[2]) - 17'(x_im[5]);
      half_re[5] = 17'(x_re[4]) - 17'(x_re[1]);
      half_im[5] = 17'(x_im[4]) - 17'(x_im[1]);
    end else begin
      for (int i = 0; i < 6; i++) begin
        half_re[i] = 17'(x_re[i]);
        half_im[i] = 17'(x_im[i]);
      end
    end

    // radix 5 pairs, radix 4 and radix 2 first sums
    case (radix)
      3'd5: begin
        t_re[0] = 17'(x_re[1]) + 17'(x_re[4]);
        t_im[0] = 17'(x_im[1]) + 17'(x_im[4]);
        t_re[1] = 17'(x_re[2]) + 17'(x_re[3]);
        t_im[1] = 17'(x_im[2]) + 17'(x_im[3]);
        t_re[2] = 17'(x_re[1]) - 17'(x_re[4]);
        t_im[2] = 17'(x_im[1]) - 17'(x_im[4]);
        t_re[3] = 17'(x_re[2]) - 17'(x_re[3]);
        t_im[3] = 17'(x_im[2]) - 17'(x_im[3]);
      end
      3'd4: begin
        t_re[0] = 17'(x_re[0]) + 17'(x_re[2]);
        t_im[0] = 17'(x_im[0]) + 17'(x_im[2]);
        t_re[1] = 17'(x_re[1]) + 17'(x_re[3]);
        t_im[1] = 17'(x_im[1]) + 17'(x_im[3]);
        t_re[2] = 17'(x_re[0]) - 17'(x_re[2]);
        t_im[2] = 17'(x_im[0]) - 17'(x_im[2]);
        t_re[3] = 17'(x_re[1]) - 17'(x_re[3]);
        t_im[3] = 17'(x_im[1]) - 17'(x_im[3]);
      end
      default: begin
        t_re[0] = 17'(x_re[0]) + 17'(x_re[1]);
        t_im[0] = 17'(x_im[0]) + 17'(x_im[1]);
        t_re[1] = 17'(x_re[0]) - 17'(x_re[1]);
        t_im[1] = 17'(x_im[0]) - 17'(x_im[1]);
        t_re[2] = 17'(x_re[3]) + 17'(x_re[4]);
        t_im[2] = 17'(x_im[3]) + 17'(x_im[4]);
        t_re[3] = 17'(x_re[3]) - 17'(x_re[4]);
        t_im[3] = 17'(x_im[3]) - 17'(x_im[4]);
      end
    endcase

    case (radix)
      3'd3, 3'd6: begin
        for (int h = 0; h < 2; h++) begin
          g_re[3*h] = G_W'(half_re[3*h]);
          g_im[3*h] = G_W'(half_im[3*h]);
          g_re[3*h+1] = G_W'(half_re[3*h+1]) + G_W'(half_re[3*h+2]);
          g_im[3*h+1] = G_W'(half_im[3*h+1]) + G_W'(half_im[3*h+2]);
          g_re[3*h+2] = G_W'(half_re[3*h+1]) - G_W'(half_re[3*h+2]);
          g_im[3*h+2] = G_W'(half_im[3*h+1]) - G_W'(half_im[3*h+2]);
        end
      end
      3'd5: begin
        g_re[0] = G_W'(x_re[0]);
        g_im[0] = G_W'(x_im[0]);
        g_re[1] = G_W'(t_re[0]) + G_W'(t_re[1]);
        g_im[1] = G_W'(t_im[0]) + G_W'(t_im[1]);
        g_re[2] = G_W'(t_re[0]) - G_W'(t_re[1]);
        g_im[2] = G_W'(t_im[0]) - G_W'(t_im[1]);
        g_re[3] = G_W'(t_re[2]) + G_W'(t_re[3]);
        g_im[3] = G_W'(t_im[2]) + G_W'(t_im[3]);
        g_re[4] = G_W'(t_re[2]);
        g_im[4] = G_W'(t_im[2]);
        g_re[5] = G_W'(t_re[3]);
        g_im[5] = G_W'(t_im[3]);
      end
      3'd4: begin
        // x1 - x3 turned by +j joins the differences
        g_re[0] = G_W'(t_re[0]) + G_W'(t_re[1]);
        g_im[0] = G_W'(t_im[0]) + G_W'(t_im[1]);
        g_re[1] = G_W'(t_re[2]) - G_W'(t_im[3]);
        g_im[1] = G_W'(t_im[2]) + G_W'(t_re[3]);
        g_re[2] = G_W'(t_re[0]) - G_W'(t_re[1]);
        g_im[2] = G_W'(t_im[0]) - G_W'(t_im[1]);
        g_re[3] = G_W'(t_re[2]) + G_W'(t_im[3]);
        g_im[3] = G_W'(t_im[2]) - G_W'(t_re[3]);
        g_re[4] = '0;
        g_im[4] = '0;
        g_re[5] = '0;
        g_im[5] = '0;
      end
      default: begin
        g_re[0] = G_W'(t_re[0]);
        g_im[0] = G_W'(t_im[0]);
        g_re[1] = G_W'(t_re[1]);
        g_im[1] = G_W'(t_im[1]);
        g_re[2] = '0;
        g_im[2] = '0;
        g_re[3] = G_W'(t_re[2]);
        g_im[3] = G_W'(t_im[2]);
        g_re[4] = G_W'(t_re[3]);
        g_im[4] = G_W'(t_im[3]);
        g_re[5] = '0;
        g_im[5] = '0;
      end
    endcase
  end

  logic                  valid_1;
  logic [2:0]            radix_1;
  logic [1:0]            shift_1;
  logic signed [G_W-1:0] g_re_1 [6];
  logic signed [G_W-1:0] g_im_1 [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      radix_1 <= '0;
      shift_1 <= '0;
    end else if (!hold) begin
      valid_1 <= in_valid;
      radix_1 <= radix;
      shift_1 <= shift;
    end
  end

  // Samples have no reset, since an output is taken only under its valid bit.
  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int i = 0; i < 6; i++) begin
        g_re_1[i] <= g_re[i];
        g_im_1[i] <= g_im[i];
      end
    end
  end

  // CONSTANT PRODUCTS
  // Every output is narrowed by 15 plus the stage shift bits, so the exact outputs of radix 2 and
  // 4 enter at twice their value on a 2^14 scale, like the sums of radix 3, 5 and 6. The rounding
  // half of the narrowing joins the term that each output takes once. Slots 0 and 3 hold values on
  // the 2^14 scale, the others full values. Radix 5 keeps its even sums in slots 1 and 2 and its
  // odd sums in slots 4 and 5.
  logic signed [NARROW_W-1:0] round_unit;
  logic signed [NARROW_W-1:0] narrow_re [6];
  logic signed [NARROW_W-1:0] narrow_im [6];
  logic signed [WIDE_W-1:0]   centre_re;
  logic signed [WIDE_W-1:0]   centre_im;
  logic signed [WIDE_W-1:0]   even_term_re;
  logic signed [WIDE_W-1:0]   even_term_im;
  logic signed [WIDE_W-1:0]   odd_term_re;
  logic signed [WIDE_W-1:0]   odd_term_im;
  logic signed [WIDE_W-1:0]   h_re [6];
  logic signed [WIDE_W-1:0]   h_im [6];

  assign round_unit = NARROW_W'(1) <<< shift_1;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      narrow_re[i] = (NARROW_W'(g_re_1[i]) <<< 1) + round_unit;
      narrow_im[i] = (NARROW_W'(g_im_1[i]) <<< 1) + round_unit;
    end
    for (int h = 0; h < 2; h++) begin
      if (radix_1 == 3'd3 || radix_1 == 3'd6 || (radix_1 == 3'd5 && h == 0)) begin
        narrow_re[3*h] = ((NARROW_W'(g_re_1[3*h]) + NARROW_W'(g_re_1[3*h+1])) <<< 1) + round_unit;
        narrow_im[3*h] = ((NARROW_W'(g_im_1[3*h]) + NARROW_W'(g_im_1[3*h+1])) <<< 1) + round_unit;
      end
      if (radix_1 == 3'd3 || radix_1 == 3'd6) begin
        narrow_re[3*h+1] = (NARROW_W'(g_re_1[3*h]) <<< 1) - NARROW_W'(g_re_1[3*h+1]) + round_unit;
        narrow_im[3*h+1] = (NARROW_W'(g_im_1[3*h]) <<< 1) - NARROW_W'(g_im_1[3*h+1]) + round_unit;
      end
    end

    // radix 5: x0 2^15 - (t1 + t2) 2^13 with the rounding half, and (t1 - t2) B
    centre_re = ((WIDE_W'(g_re_1[0]) <<< 2) - WIDE_W'(g_re_1[1]) + (WIDE_W'(round_unit) <<< 1)) <<< 13;
    centre_im = ((WIDE_W'(g_im_1[0]) <<< 2) - WIDE_W'(g_im_1[1]) + (WIDE_W'(round_unit) <<< 1)) <<< 13;
    even_term_re = WIDE_W'(g_re_1[2]) * WIDE_W'(FIVE_B);
    even_term_im = WIDE_W'(g_im_1[2]) * WIDE_W'(FIVE_B);
    odd_term_re = WIDE_W'(g_re_1[3]) * WIDE_W'(FIVE_P);
    odd_term_im = WIDE_W'(g_im_1[3]) * WIDE_W'(FIVE_P);

    for (int i = 0; i < 6; i++) begin
      h_re[i] = WIDE_W'(narrow_re[i]) <<< 14;
      h_im[i] = WIDE_W'(narrow_im[i]) <<< 14;
    end
    case (radix_1)
      3'd3, 3'd6: begin
        h_re[2] = WIDE_W'(g_re_1[2]) * WIDE_W'(SQRT3_HALF);
        h_im[2] = WIDE_W'(g_im_1[2]) * WIDE_W'(SQRT3_HALF);
        h_re[5] = WIDE_W'(g_re_1[5]) * WIDE_W'(SQRT3_HALF);
        h_im[5] = WIDE_W'(g_im_1[5]) * WIDE_W'(SQRT3_HALF);
      end
      3'd5: begin
        h_re[1] = centre_re + even_term_re;
        h_im[1] = centre_im + even_term_im;
        h_re[2] = centre_re - even_term_re;
        h_im[2] = centre_im - even_term_im;
        h_re[4] = odd_term_re + WIDE_W'(g_re_1[4]) * WIDE_W'(FIVE_Q);
        h_im[4] = odd_term_im + WIDE_W'(g_im_1[4]) * WIDE_W'(FIVE_Q);
        h_re[5] = odd_term_re - WIDE_W'(g_re_1[5]) * WIDE_W'(FIVE_R);
        h_im[5] = odd_term_im - WIDE_W'(g_im_1[5]) * WIDE_W'(FIVE_R);
      end
      default: begin
      end
    endcase
  end

  logic                       valid_2;
  logic [2:0]                 radix_2;
  logic [1:0]                 shift_2;
  logic signed [NARROW_W-1:0] h0_re_2;
  logic signed [NARROW_W-1:0] h0_im_2;
  logic signed [WIDE_W-1:0]   h1_re_2;
  logic signed [WIDE_W-1:0]   h1_im_2;
  logic signed [WIDE_W-1:0]   h2_re_2;
  logic signed [WIDE_W-1:0]   h2_im_2;
  logic signed [NARROW_W-1:0] h3_re_2;
  logic signed [NARROW_W-1:0] h3_im_2;
  logic signed [WIDE_W-1:0]   h4_re_2;
  logic signed [WIDE_W-1:0]   h4_im_2;
  logic signed [WIDE_W-1:0]   h5_re_2;
  logic signed [WIDE_W-1:0]   h5_im_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      radix_2 <= '0;
      shift_2 <= '0;
    end else if (!hold) begin
      valid_2 <= valid_1;
      radix_2 <= radix_1;
      shift_2 <= shift_1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      h0_re_2 <= narrow_re[0];
      h0_im_2 <= narrow_im[0];
      h1_re_2 <= h_re[1];
      h1_im_2 <= h_im[1];
      h2_re_2 <= h_re[2];
      h2_im_2 <= h_im[2];
      h3_re_2 <= narrow_re[3];
      h3_im_2 <= narrow_im[3];
      h4_re_2 <= h_re[4];
      h4_im_2 <= h_im[4];
      h5_re_2 <= h_re[5];
      h5_im_2 <= h_im[5];
    end
  end

  // FINAL SUMS AND NARROWING
  // Each output is a base term plus or minus j times a turned term.
  logic signed [WIDE_W-1:0] base_re [6];
  logic signed [WIDE_W-1:0] base_im [6];
  logic signed [WIDE_W-1:0] turn_re [6];
  logic signed [WIDE_W-1:0] turn_im [6];
  logic                     turn_minus [6];
  logic signed [WIDE_W-1:0] sum_re [6];
  logic signed [WIDE_W-1:0] sum_im [6];

  always_comb begin
    base_re[0] = WIDE_W'(h0_re_2) <<< 14;
    base_im[0] = WIDE_W'(h0_im_2) <<< 14;
    base_re[1] = h1_re_2;
    base_im[1] = h1_im_2;
    base_re[2] = h2_re_2;
    base_im[2] = h2_im_2;
    base_re[3] = WIDE_W'(h3_re_2) <<< 14;
    base_im[3] = WIDE_W'(h3_im_2) <<< 14;
    base_re[4] = h4_re_2;
    base_im[4] = h4_im_2;
    base_re[5] = '0;
    base_im[5] = '0;
    for (int i = 0; i < 6; i++) begin
      turn_re[i] = '0;
      turn_im[i] = '0;
      turn_minus[i] = 1'b0;
    end

    case (radix_2)
      3'd3: begin
        base_re[2] = h1_re_2;
        base_im[2] = h1_im_2;
        base_re[5] = h4_re_2;
        base_im[5] = h4_im_2;
        turn_re[1] = h2_re_2;
        turn_im[1] = h2_im_2;
        turn_re[2] = h2_re_2;
        turn_im[2] = h2_im_2;
        turn_re[4] = h5_re_2;
        turn_im[4] = h5_im_2;
        turn_re[5] = h5_re_2;
        turn_im[5] = h5_im_2;
        turn_minus[2] = 1'b1;
        turn_minus[5] = 1'b1;
      end
      3'd6: begin
        // outputs 0 to 5 are the even half's 0, the odd half's 1, the even half's 2, the odd
        // half's 0, the even half's 1 and the odd half's 2
        base_re[1] = h4_re_2;
        base_im[1] = h4_im_2;
        base_re[2] = h1_re_2;
        base_im[2] = h1_im_2;
        base_re[4] = h1_re_2;
        base_im[4] = h1_im_2;
        base_re[5] = h4_re_2;
        base_im[5] = h4_im_2;
        turn_re[1] = h5_re_2;
        turn_im[1] = h5_im_2;
        turn_re[2] = h2_re_2;
        turn_im[2] = h2_im_2;
        turn_re[4] = h2_re_2;
        turn_im[4] = h2_im_2;
        turn_re[5] = h5_re_2;
        turn_im[5] = h5_im_2;
        turn_minus[2] = 1'b1;
        turn_minus[5] = 1'b1;
      end
      3'd5: begin
        base_re[3] = h2_re_2;
        base_im[3] = h2_im_2;
        base_re[4] = h1_re_2;
        base_im[4] = h1_im_2;
        turn_re[1] = h4_re_2;
        turn_im[1] = h4_im_2;
        turn_re[2] = h5_re_2;
        turn_im[2] = h5_im_2;
        turn_re[3] = h5_re_2;
        turn_im[3] = h5_im_2;
        turn_re[4] = h4_re_2;
        turn_im[4] = h4_im_2;
        turn_minus[3] = 1'b1;
        turn_minus[4] = 1'b1;
      end
      default: begin
      end
    endcase

    // base + j turn, or base - j turn
    for (int i = 0; i < 6; i++) begin
      if (turn_minus[i]) begin
        sum_re[i] = base_re[i] + turn_im[i];
        sum_im[i] = base_im[i] - turn_re[i];
      end else begin
        sum_re[i] = base_re[i] - turn_im[i];
        sum_im[i] = base_im[i] + turn_re[i];
      end
      out_sample[i] = {narrow(sum_im[i], shift_2), narrow(sum_re[i], shift_2)};
    end
  end

  assign out_valid = valid_2;

  // Shifts right by 15 plus `extra` bits, the rounding half being in the value, then saturates.
  function automatic logic [15:0] narrow(input logic signed [WIDE_W-1:0] value, input logic [1:0] extra);
    logic signed [19:0] shifted;
    case (extra)
      2'd1: shifted = 20'(value >>> 16);
      2'd2: shifted = 20'(value >>> 17);
      default: shifted = 20'(value >>> 15);
    endcase
    if (shifted > 20'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -20'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

endmodule
