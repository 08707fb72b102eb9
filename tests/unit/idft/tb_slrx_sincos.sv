// Exhaustive check of slrx_sincos against the model's table of all 65,536 angles.
module tb_slrx_sincos;

  localparam int LATENCY = 5;

  logic               clk;
  logic               rst_n;
  logic        [15:0] angle;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  logic [31:0] expected [0:65535];
  string       vector_file;
  int          errors;
  int          checked;

  slrx_sincos dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .angle  (angle),
    .cosine (cosine),
    .sine   (sine)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // STIMULUS AND CHECK
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file given");
    end
    $readmemh(vector_file, expected);
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    angle = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    for (int step = 0; step < 65536 + LATENCY; step++) begin
      if (step < 65536) begin
        angle <= 16'(step);
      end
      @(posedge clk);
      #0.1;
      if (step >= LATENCY) begin
        if ({cosine, sine} !== expected[step - LATENCY]) begin
          if (errors < 10) begin
            $display("angle %04h: got cos %0d sin %0d, expected cos %0d sin %0d", step - LATENCY,
                     cosine, sine, $signed(expected[step - LATENCY][31:16]),
                     $signed(expected[step - LATENCY][15:0]));
          end
          errors++;
        end
        checked++;
      end
    end

    if (errors != 0 || checked != 65536) begin
      $error("sincos: %0d of %0d angles differ", errors, checked);
    end else begin
      $display("sincos: all %0d angles match the model", checked);
    end
    $finish;
  end

endmodule
