// One twiddle lane: a sample times a Q1.15 phasor, both sums of products in one register stage.
module slrx_idft_rotate (
  input  logic        clk,
  input  logic        rst_n,       // unused: the sums are data only
  input  logic [31:0] in_sample,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  input  logic        bypass,
  output logic [31:0] out_sample   // narrowed from the registered sums
);

  // A bypassed sample is multiplied by c = 2^15 and s = 0, which the rounding returns exactly.
  logic signed [15:0] real_in;
  logic signed [15:0] imag_in;
  logic signed [16:0] cos_wide;
  logic signed [16:0] sin_wide;
  logic signed [32:0] real_sum;         // rounding half included
  logic signed [32:0] imag_sum;

  assign real_in = signed'(in_sample[15:0]);
  assign imag_in = signed'(in_sample[31:16]);
  assign cos_wide = bypass ? 17'sd32768 : 17'(signed'(cosine));
  assign sin_wide = bypass ? 17'sd0 : 17'(signed'(sine));

  always_ff @(posedge clk) begin
    real_sum <= 33'(real_in) * 33'(cos_wide) - 33'(imag_in) * 33'(sin_wide) + 33'sd16384;
    imag_sum <= 33'(real_in) * 33'(sin_wide) + 33'(imag_in) * 33'(cos_wide) + 33'sd16384;
  end

  assign out_sample = {narrow(imag_sum), narrow(real_sum)};

  // Shifts right by 15 bits, the rounding half being in the value, then saturates to 16 bits.
  function automatic logic [15:0] narrow(input logic signed [32:0] value);
    logic signed [17:0] shifted;
    shifted = 18'(value >>> 15);
    if (shifted > 18'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

endmodule
