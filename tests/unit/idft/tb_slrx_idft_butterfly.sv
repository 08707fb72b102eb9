// Butterfly testbench: full-scale cases of every radix and stage shift against the model.
module tb_slrx_idft_butterfly;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [2:0]  radix;
  logic [1:0]  shift;
  logic [31:0] in_sample [6];
  logic        out_valid;
  logic [31:0] out_sample [6];

  slrx_idft_butterfly dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (1'b0),
    .in_valid   (in_valid),
    .radix      (radix),
    .shift      (shift),
    .in_sample  (in_sample),
    .out_valid  (out_valid),
    .out_sample (out_sample)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // CASES
  // A case enters on a falling edge, and its results are compared on the falling edge two rising
  // edges later, in the order the cases went in.
  typedef struct {
    logic [31:0] value [6];
    logic [5:0]  mask;
  } expectation_t;

  expectation_t pending [$];
  int           cases;
  int           errors;

  initial begin
    int           file;
    int           case_radix;
    int           case_shift;
    int           mask;
    string        path;
    logic [31:0]  value_in [6];
    expectation_t entry;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    rst_n = 1'b0;
    in_valid = 1'b0;
    radix = 3'd4;
    shift = '0;
    for (int i = 0; i < 6; i++) begin
      in_sample[i] = '0;
    end
    cases = 0;
    errors = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", case_radix, case_shift, mask,
                   value_in[0], value_in[1], value_in[2], value_in[3], value_in[4], value_in[5],
                   entry.value[0], entry.value[1], entry.value[2], entry.value[3], entry.value[4],
                   entry.value[5]) == 15) begin
      @(negedge clk);
      in_valid = 1'b1;
      radix = 3'(case_radix);
      shift = 2'(case_shift);
      in_sample = value_in;
      entry.mask = 6'(mask);
      pending.push_back(entry);
      cases++;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (4) @(negedge clk);
    $fclose(file);
    if (cases == 0) begin
      $error("no cases in %s", path);
      errors++;
    end
    if (pending.size() != 0) begin
      $error("%0d cases gave no result", pending.size());
      errors++;
    end
    if (errors == 0) begin
      $display("butterfly: %0d cases bit-exact", cases);
    end else begin
      $error("%0d butterfly outputs differ", errors);
    end
    $finish;
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      expectation_t entry;
      entry = pending.pop_front();
      for (int i = 0; i < 6; i++) begin
        if (entry.mask[i] && out_sample[i] !== entry.value[i]) begin
          if (errors < 8) begin
            $display("radix %0d shift %0d output %0d: got %08h, expected %08h", dut.radix_2, dut.shift_2, i,
                     out_sample[i], entry.value[i]);
          end
          errors++;
        end
      end
    end
  end

endmodule
