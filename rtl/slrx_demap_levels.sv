// Decision thresholds of the nine data columns from their channel-gain sums.
module slrx_demap_levels (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,                 // abort
  input  logic [9:0]  length,
  input  logic [1:0]  modulation,
  input  logic [31:0] gain_sum [0:8],
  output logic        ready,
  output logic [15:0] inner [9],            // 2/sqrt(10) A for 16QAM, 4/sqrt(42) A for 64QAM
  output logic [15:0] outer [9]             // 2/sqrt(42) A for 64QAM
);

  logic [15:0] table_mantissa;
  logic [5:0]  table_exponent;
  logic [15:0] mantissa;
  logic [5:0]  exponent;

  slrx_demap_scale u_scale (
    .length     (length),
    .modulation (modulation),
    .mantissa   (table_mantissa),
    .exponent   (table_exponent)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mantissa <= '0;
      exponent <= '0;
    end else if (start) begin
      mantissa <= table_mantissa;
      exponent <= table_exponent;
    end
  end

  // SERIAL PRODUCT
  // Two mantissa bits a cycle from the top, so a column takes eight cycles and a ninth to
  // narrow.
  logic        running;
  logic [3:0]  column;
  logic [3:0]  step;
  logic [47:0] product;
  logic [31:0] gain;
  logic [1:0]  digit;

  // The next column's sum is selected a cycle early into a register.
  logic [31:0] next_gain;
  logic [3:0]  next_column;

  assign next_column = start ? 4'd0 : column + 4'd1;

  always_comb begin
    next_gain = '0;
    for (int c = 0; c < 9; c++) begin
      if (next_column == 4'(c)) begin
        next_gain = gain_sum[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (start || (running && step == 4'd8)) begin
      gain <= next_gain;
    end
  end

  assign digit = mantissa[5'd15 - {step[2:0], 1'b0} -: 2];

  // NARROWING
  // With w = product >> (e - 2), rounding half up by e - 1 bits is (w + 1) >> 1 and by e bits
  // is (w + 2) >> 2, so one shifter serves both thresholds. The limits are compared on w.
  logic [47:0] quarter;
  logic [17:0] half_up;
  logic [18:0] full_up;
  logic [15:0] level_fine;                  // product rounded by e bits
  logic [15:0] level_coarse;                // product rounded by e - 1 bits

  always_comb begin
    quarter = product >> (exponent - 6'd2);
    half_up = 18'(quarter[16:0]) + 18'd1;
    full_up = 19'(quarter[17:0]) + 19'd2;
    level_coarse = (quarter >= 48'd131071) ? 16'hFFFF : half_up[16:1];
    level_fine = (quarter >= 48'd262142) ? 16'hFFFF : full_up[17:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      running <= 1'b0;
      ready <= 1'b0;
      column <= '0;
      step <= '0;
      product <= '0;
    end else if (start) begin
      running <= 1'b1;
      ready <= 1'b0;
      column <= '0;
      step <= '0;
      product <= '0;
    end else if (running) begin
      if (step == 4'd8) begin
        step <= '0;
        product <= '0;
        if (column == 4'd8) begin
          running <= 1'b0;
          ready <= 1'b1;
        end else begin
          column <= column + 4'd1;
        end
      end else begin
        step <= step + 4'd1;
        product <= (product << 2) + (digit[1] ? 48'(gain) << 1 : 48'd0) + (digit[0] ? 48'(gain) : 48'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 9; c++) begin
        inner[c] <= '0;
        outer[c] <= '0;
      end
    end else if (running && step == 4'd8) begin
      inner[column] <= (modulation == 2'd2) ? level_coarse : level_fine;
      outer[column] <= level_fine;
    end
  end

endmodule
