// One twiddle lane: a sample times a Q1.15 phasor, three products, rounded back to 16 bits.
module slrx_idft_rotate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_sample,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  input  logic        bypass,
  output logic [31:0] out_sample
);

  // INPUT REGISTERS
  // Three products after Gauss: c (xr + xi), xr (s - c) and xi (c + s). A bypassed sample is
  // multiplied by c = 2^15 and s = 0, which the rounding returns exactly.
  logic signed [16:0] cos_wide;
  logic signed [16:0] sin_wide;
  logic signed [16:0] sum_1;
  logic signed [15:0] real_1;
  logic signed [15:0] imag_1;
  logic signed [16:0] cos_1;
  logic signed [17:0] diff_1;
  logic signed [17:0] plus_1;

  assign cos_wide = bypass ? 17'sd32768 : 17'(signed'(cosine));
  assign sin_wide = bypass ? 17'sd0 : 17'(signed'(sine));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_1 <= '0;
      real_1 <= '0;
      imag_1 <= '0;
      cos_1 <= '0;
      diff_1 <= '0;
      plus_1 <= '0;
    end else begin
      sum_1 <= 17'(signed'(in_sample[15:0])) + 17'(signed'(in_sample[31:16]));
      real_1 <= signed'(in_sample[15:0]);
      imag_1 <= signed'(in_sample[31:16]);
      cos_1 <= cos_wide;
      diff_1 <= 18'(sin_wide) - 18'(cos_wide);
      plus_1 <= 18'(cos_wide) + 18'(sin_wide);
    end
  end

  // PRODUCTS
  logic signed [33:0] common_2;
  logic signed [33:0] real_part_2;
  logic signed [33:0] imag_part_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      common_2 <= '0;
      real_part_2 <= '0;
      imag_part_2 <= '0;
    end else begin
      common_2 <= 34'(sum_1) * 34'(cos_1);
      real_part_2 <= 34'(real_1) * 34'(diff_1);
      imag_part_2 <= 34'(imag_1) * 34'(plus_1);
    end
  end

  // SUMS AND NARROWING
  logic signed [34:0] real_full;
  logic signed [34:0] imag_full;

  assign real_full = 35'(common_2) - 35'(imag_part_2);
  assign imag_full = 35'(common_2) + 35'(real_part_2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_sample <= '0;
    end else begin
      out_sample <= {narrow(imag_full), narrow(real_full)};
    end
  end

  // Rounds half up by 15 bits, then saturates to 16 bits.
  function automatic logic [15:0] narrow(input logic signed [34:0] value);
    logic signed [34:0] rounded;
    rounded = (value + 35'sd16384) >>> 15;
    if (rounded > 35'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -35'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

endmodule
