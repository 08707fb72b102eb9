// Cosine and sine in Q1.15 of a 16-bit fraction of a turn, five cycles after the angle.
module slrx_sincos (
  input  logic               clk,
  input  logic               rst_n,            // unused: the pipeline holds data only
  input  logic        [15:0] angle,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // OCTANT FOLD
  logic        [13:0] folded;
  logic        [4:0]  index;
  logic        [2:0]  octant_1;
  logic        [4:0]  index_1;
  logic signed [8:0]  offset_1;

  always_comb begin
    if (angle[13]) begin
      folded = 14'd8192 - {1'b0, angle[12:0]};
    end else begin
      folded = {1'b0, angle[12:0]};
    end
    index = folded[13:9] + {4'd0, folded[8]};
  end

  always_ff @(posedge clk) begin
    octant_1 <= angle[15:13];
    index_1 <= index;
    offset_1 <= signed'(folded[8:0]);
  end

  // TABLE AND RADIAN OFFSET
  // Entries are sin and cos of i * pi / 64 in Q1.17, rounded half up.
  logic        [16:0] sin_point;
  logic        [17:0] cos_point;
  logic signed [22:0] offset_scaled;
  logic signed [14:0] delta;
  logic        [2:0]  octant_2;
  logic        [16:0] sin_point_2;
  logic        [17:0] cos_point_2;
  logic signed [14:0] delta_2;

  always_comb begin
    case (index_1)
      5'd0:    begin sin_point = 17'd0;     cos_point = 18'd131072; end
      5'd1:    begin sin_point = 17'd6431;  cos_point = 18'd130914; end
      5'd2:    begin sin_point = 17'd12847; cos_point = 18'd130441; end
      5'd3:    begin sin_point = 17'd19232; cos_point = 18'd129653; end
      5'd4:    begin sin_point = 17'd25571; cos_point = 18'd128553; end
      5'd5:    begin sin_point = 17'd31848; cos_point = 18'd127144; end
      5'd6:    begin sin_point = 17'd38048; cos_point = 18'd125428; end
      5'd7:    begin sin_point = 17'd44157; cos_point = 18'd123410; end
      5'd8:    begin sin_point = 17'd50159; cos_point = 18'd121095; end
      5'd9:    begin sin_point = 17'd56041; cos_point = 18'd118488; end
      5'd10:   begin sin_point = 17'd61787; cos_point = 18'd115595; end
      5'd11:   begin sin_point = 17'd67384; cos_point = 18'd112424; end
      5'd12:   begin sin_point = 17'd72820; cos_point = 18'd108982; end
      5'd13:   begin sin_point = 17'd78079; cos_point = 18'd105278; end
      5'd14:   begin sin_point = 17'd83151; cos_point = 18'd101320; end
      5'd15:   begin sin_point = 17'd88023; cos_point = 18'd97118;  end
      default: begin sin_point = 17'd92682; cos_point = 18'd92682;  end
    endcase
  end

  // 6434 = 2 pi * 2^10, so delta is the offset in units of 2^-19 radian
  assign offset_scaled = 23'(offset_1) * 23'sd6434 + 23'sd64;
  assign delta = 15'(offset_scaled >>> 7);

  always_ff @(posedge clk) begin
    octant_2 <= octant_1;
    sin_point_2 <= sin_point;
    cos_point_2 <= cos_point;
    delta_2 <= delta;
  end

  // FIRST ORDER AND SQUARE
  logic signed [14:0] cos_short;
  logic signed [14:0] sin_short;
  logic signed [13:0] delta_half;
  logic signed [28:0] sin_slope_full;
  logic signed [28:0] cos_slope_full;
  logic        [14:0] delta_magnitude;
  logic        [8:0]  delta_coarse;
  logic        [17:0] square;
  logic        [2:0]  octant_3;
  logic        [16:0] sin_point_3;
  logic        [17:0] cos_point_3;
  logic signed [16:0] sin_slope_3;
  logic signed [16:0] cos_slope_3;
  logic        [9:0]  half_square_3;

  assign cos_short = signed'({1'b0, cos_point_2[17:4]});
  assign sin_short = signed'({2'b0, sin_point_2[16:4]});
  assign delta_half = 14'(delta_2 >>> 1);
  assign sin_slope_full = 29'(cos_short) * 29'(delta_half);
  assign cos_slope_full = 29'(sin_short) * 29'(delta_half);

  assign delta_magnitude = delta_2[14] ? 15'(-delta_2) : delta_2;
  assign delta_coarse = delta_magnitude[13:5];
  assign square = 18'(delta_coarse) * 18'(delta_coarse);

  always_ff @(posedge clk) begin
    octant_3 <= octant_2;
    sin_point_3 <= sin_point_2;
    cos_point_3 <= cos_point_2;
    sin_slope_3 <= 17'(sin_slope_full >>> 12);
    cos_slope_3 <= 17'(cos_slope_full >>> 12);
    half_square_3 <= square[17:8];
  end

  // SECOND ORDER
  logic        [18:0] sin_bend_full;
  logic        [18:0] cos_bend_full;
  logic        [2:0]  octant_4;
  logic signed [20:0] sin_partial_4;
  logic signed [20:0] cos_partial_4;
  logic        [8:0]  sin_bend_4;
  logic        [8:0]  cos_bend_4;

  assign sin_bend_full = 19'(sin_point_3[16:9]) * 19'(half_square_3);
  assign cos_bend_full = 19'(cos_point_3[17:9]) * 19'(half_square_3);

  always_ff @(posedge clk) begin
    octant_4 <= octant_3;
    sin_partial_4 <= signed'({2'b0, sin_point_3, 2'b0}) + 21'(sin_slope_3);
    cos_partial_4 <= signed'({1'b0, cos_point_3, 2'b0}) - 21'(cos_slope_3);
    sin_bend_4 <= sin_bend_full[18:10];
    cos_bend_4 <= cos_bend_full[18:10];
  end

  // OCTANT MAPPING AND NARROWING
  logic               swap;
  logic               cos_negative;
  logic               sin_negative;
  logic signed [20:0] sin_folded;
  logic signed [20:0] cos_folded;
  logic signed [20:0] cos_value;
  logic signed [20:0] sin_value;
  logic signed [16:0] cos_rounded;
  logic signed [16:0] sin_rounded;

  assign swap = octant_4[0] ^ octant_4[1];
  assign cos_negative = octant_4[1] ^ octant_4[2];
  assign sin_negative = octant_4[2];
  assign sin_folded = sin_partial_4 - 21'(sin_bend_4);
  assign cos_folded = cos_partial_4 - 21'(cos_bend_4);

  always_comb begin
    if (swap) begin
      cos_value = cos_negative ? -sin_folded : sin_folded;
      sin_value = sin_negative ? -cos_folded : cos_folded;
    end else begin
      cos_value = cos_negative ? -cos_folded : cos_folded;
      sin_value = sin_negative ? -sin_folded : sin_folded;
    end
    cos_rounded = 17'((cos_value + 21'sd8) >>> 4);
    sin_rounded = 17'((sin_value + 21'sd8) >>> 4);
  end

  // Only +1 can leave the range, so the saturation clips at the top alone.
  always_ff @(posedge clk) begin
    cosine <= (cos_rounded > 17'sd32767) ? 16'sd32767 : 16'(cos_rounded);
    sine <= (sin_rounded > 17'sd32767) ? 16'sd32767 : 16'(sin_rounded);
  end

endmodule
