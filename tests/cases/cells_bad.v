module slrx (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;
  wire [1:0] d_fast;

  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL u_fast0 (.A(d[0]), .Y(d_fast[0]));
  BUFx2_ASAP7_75t_SL u_fast1 (.A(d[1]), .Y(d_fast[1]));
  SDFHx1_ASAP7_75t_L u_gated (.CLK(gated_clk), .D(d_fast[0]), .SE(1'b0), .SI(1'b0), .QN(q[0]));
  SDFHx1_ASAP7_75t_L u_free0 (.CLK(clk), .D(d_fast[1]), .SE(1'b0), .SI(1'b0), .QN(q[1]));
endmodule
