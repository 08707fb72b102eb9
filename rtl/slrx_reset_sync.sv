// Reset synchronizer: asserts at once, releases on the second clock edge.
module slrx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;  // kept off the scan chains
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan takes the reset straight from the pin, so that the tester controls it.
  // Written as an OR, not a multiplexer: stage2 is clear whenever the pin is
  // low, so both agree, and synthesis can no longer add the consensus term
  // that let the raw pin through with scan_mode low.
  assign rst_sync_n = stage2 | (scan_mode & rst_n);

endmodule
