// Decision thresholds of the nine data columns from their channel-gain sums, held in a ring.
module slrx_demap_levels (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,                 // abort
  input  logic [9:0]  length,
  input  logic [1:0]  modulation,
  input  logic [31:0] gain_sum [0:8],
  input  logic        rotate,               // the head column's read arrives
  output logic        ready,
  output logic [17:0] level                 // head column: its product over 2^(e - 2), at most 2^18 - 1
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
  // Two mantissa bits a cycle from the bottom, so a column takes eight cycles and a ninth to
  // narrow. The bits shifted out are final, and the product over 2^16 remains, which no
  // exponent of the table undercuts.
  logic        running;
  logic [3:0]  column;
  logic [3:0]  step;
  logic [31:0] product;                     // partial product over 4^step, at most the gain
  logic [31:0] gain;
  logic [1:0]  digit;
  logic        push;

  // The next column's sum is selected a cycle early into a register.
  logic [31:0] next_gain;
  logic [3:0]  next_column;

  assign next_column = start ? 4'd0 : column + 4'd1;
  assign push = running && (step == 4'd8);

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
    end else if (start || push) begin
      gain <= next_gain;
    end
  end

  assign digit = mantissa[{step[2:0], 1'b0} +: 2];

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
        product <= 32'((34'(product) + (digit[1] ? 34'(gain) << 1 : 34'd0) + (digit[0] ? 34'(gain) : 34'd0)) >> 2);
      end
    end
  end

  // NARROWING
  // Both thresholds round the same product, by e - 1 bits (w + 1) >> 1 and by e bits
  // (w + 2) >> 2 with w = product >> (e - 2). Every w from 2^18 - 2 up saturates both, so
  // w is kept to 18 bits.
  logic [31:0] quarter;
  logic [17:0] clipped;

  always_comb begin
    quarter = product >> (exponent - 6'd18);
    clipped = (quarter > 32'd262143) ? 18'h3FFFF : quarter[17:0];
  end

  // COLUMN RING
  // Filled in column order, then turned by one column at every read arrival. Odd entries are
  // kept inverted, so that every move along the ring runs from the inverting output of one flop
  // straight into the next.
  logic [17:0] ring [9];                    // inverted where the entry is odd

  // The ring has no reset: every job fills it before its first read.
  always_ff @(posedge clk) begin
    if (push || rotate) begin
      for (int c = 0; c < 8; c++) begin
        ring[c] <= ~ring[c + 1];
      end
      ring[8] <= push ? clipped : ring[0];
    end
  end

  assign level = ring[0];

endmodule
