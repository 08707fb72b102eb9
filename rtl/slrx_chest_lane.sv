// One estimator lane: a sample times the conjugate of a reference, then rounded to 16 bits.
module slrx_chest_lane (
  input  logic               clk,
  input  logic               advance,
  input  logic        [31:0] sample,           // I in [15:0], Q in [31:16]
  input  logic signed [16:0] reference_cos,    // Q1.15, +1 written as 32768
  input  logic signed [15:0] reference_sin,
  output logic signed [16:0] held_cos,         // the reference of the operands
  output logic signed [15:0] held_sin,
  output logic signed [32:0] product_real,     // two cycles after the operands
  output logic signed [32:0] product_imag,
  output logic        [31:0] estimate          // three cycles after the operands
);

  // Lane registers hold data only, so they take no reset.

  // OPERANDS
  logic        [31:0] sample_register;
  logic signed [16:0] cos_register;
  logic signed [15:0] sin_register;

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_register <= sample;
      cos_register <= reference_cos;
      sin_register <= reference_sin;
    end
  end

  assign held_cos = cos_register;
  assign held_sin = sin_register;

  // PRODUCT
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [32:0] real_next;
  logic signed [32:0] imag_next;

  assign sample_real = signed'(sample_register[15:0]);
  assign sample_imag = signed'(sample_register[31:16]);
  assign real_next = 33'(sample_real * cos_register) + 33'(sample_imag * sin_register);
  assign imag_next = 33'(sample_imag * cos_register) - 33'(sample_real * sin_register);

  always_ff @(posedge clk) begin
    if (advance) begin
      product_real <= real_next;
      product_imag <= imag_next;
    end
  end

  // NARROWING
  function automatic logic [15:0] round_to_16(input logic signed [32:0] value);
    logic signed [33:0] rounded;
    logic signed [18:0] shifted;
    rounded = 34'(value) + 34'sd16384;
    shifted = 19'(rounded >>> 15);
    if (shifted > 19'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -19'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      estimate <= {round_to_16(product_imag), round_to_16(product_real)};
    end
  end

endmodule
