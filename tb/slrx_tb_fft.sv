module slrx_tb_fft #(
  parameter int SAMPLE_LINES = 156000 // twenty subframes of 7,800 beats
) (
  input  logic        clk,
  input  int          edge_count,

  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser
);

  logic [63:0] samples [0:SAMPLE_LINES-1];

  int  first_taken_edge;  // edge that took the first beat of the last symbol sent
  int  last_taken_edge;   // edge that took its last beat
  real first_taken_ns;
  real last_taken_ns;
  int beats_taken = 0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  task automatic load(input string path);
    $readmemh(path, samples);
  endtask

  // SYMBOL
  // Beats go back to back, beat i from line first_line + i, with tlast on the
  // last. Inputs change at the falling edge, so a call right after a rising
  // edge offers the first beat to the next one, and a call in the second half
  // of a cycle offers it to the edge that ends the cycle.
  task automatic send(input int first_line, input int beats, input bit start_of_subframe);
    if (clk) begin
      @(negedge clk);
    end
    for (int i = 0; i < beats; i++) begin
      tdata = samples[first_line + i];
      tvalid = 1'b1;
      tlast = (i == beats - 1);
      tuser = start_of_subframe && (i == 0);
      do begin
        @(posedge clk);
      end while (!tready);
      if (i == 0) begin
        first_taken_edge = edge_count;
        first_taken_ns = $realtime;
      end
      last_taken_edge = edge_count;
      last_taken_ns = $realtime;
      beats_taken++;
      @(negedge clk);
    end
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = 1'b0;
  endtask

endmodule
