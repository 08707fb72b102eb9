// Stage radices, stage shifts and 2^32 / length for every supported transform length.
module slrx_idft_plan (
  input  logic [9:0]  length,
  output logic        supported,
  output logic [2:0]  passes,
  output logic [14:0] radices,         // radix of pass i in bits 3i+2..3i
  output logic [9:0]  shifts,          // right shift of pass i in bits 2i+1..2i
  output logic [31:0] inverse          // round(2^32 / length)
);

  // The radix 6 stages come first and the last stage is always radix 4.
  always_comb begin
    supported = 1'b1;
    passes = '0;
    radices = '0;
    shifts = '0;
    inverse = '0;
    case (length)
      10'd12: begin
        passes = 3'd2;
        radices = {3'd0, 3'd0, 3'd0, 3'd4, 3'd3};
        shifts = {2'd0, 2'd0, 2'd0, 2'd1, 2'd1};
        inverse = 32'h15555555;
      end
      10'd24: begin
        passes = 3'd2;
        radices = {3'd0, 3'd0, 3'd0, 3'd4, 3'd6};
        shifts = {2'd0, 2'd0, 2'd0, 2'd1, 2'd2};
        inverse = 32'h0aaaaaab;
      end
      10'd36: begin
        passes = 3'd3;
        radices = {3'd0, 3'd0, 3'd4, 3'd3, 3'd3};
        shifts = {2'd0, 2'd0, 2'd1, 2'd1, 2'd1};
        inverse = 32'h071c71c7;
      end
      10'd48: begin
        passes = 3'd3;
        radices = {3'd0, 3'd0, 3'd4, 3'd2, 3'd6};
        shifts = {2'd0, 2'd0, 2'd1, 2'd0, 2'd2};
        inverse = 32'h05555555;
      end
      10'd60: begin
        passes = 3'd3;
        radices = {3'd0, 3'd0, 3'd4, 3'd3, 3'd5};
        shifts = {2'd0, 2'd0, 2'd1, 2'd0, 2'd2};
        inverse = 32'h04444444;
      end
      10'd72: begin
        passes = 3'd3;
        radices = {3'd0, 3'd0, 3'd4, 3'd3, 3'd6};
        shifts = {2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
        inverse = 32'h038e38e4;
      end
      10'd96: begin
        passes = 3'd3;
        radices = {3'd0, 3'd0, 3'd4, 3'd4, 3'd6};
        shifts = {2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
        inverse = 32'h02aaaaab;
      end
      10'd108: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd3, 3'd3, 3'd3};
        shifts = {2'd0, 2'd1, 2'd1, 2'd1, 2'd1};
        inverse = 32'h025ed098;
      end
      10'd120: begin
        passes = 3'd3;
        radices = {3'd0, 3'd0, 3'd4, 3'd5, 3'd6};
        shifts = {2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
        inverse = 32'h02222222;
      end
      10'd144: begin
        passes = 3'd3;
        radices = {3'd0, 3'd0, 3'd4, 3'd6, 3'd6};
        shifts = {2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
        inverse = 32'h01c71c72;
      end
      10'd180: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd3, 3'd3, 3'd5};
        shifts = {2'd0, 2'd1, 2'd1, 2'd0, 2'd2};
        inverse = 32'h016c16c1;
      end
      10'd192: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd2, 3'd4, 3'd6};
        shifts = {2'd0, 2'd1, 2'd0, 2'd1, 2'd2};
        inverse = 32'h01555555;
      end
      10'd216: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd3, 3'd3, 3'd6};
        shifts = {2'd0, 2'd1, 2'd0, 2'd1, 2'd2};
        inverse = 32'h012f684c;
      end
      10'd240: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd2, 3'd5, 3'd6};
        shifts = {2'd0, 2'd1, 2'd0, 2'd1, 2'd2};
        inverse = 32'h01111111;
      end
      10'd288: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd2, 3'd6, 3'd6};
        shifts = {2'd0, 2'd1, 2'd1, 2'd1, 2'd2};
        inverse = 32'h00e38e39;
      end
      10'd300: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd3, 3'd5, 3'd5};
        shifts = {2'd0, 2'd1, 2'd1, 2'd1, 2'd2};
        inverse = 32'h00da740e;
      end
      10'd324: begin
        passes = 3'd5;
        radices = {3'd4, 3'd3, 3'd3, 3'd3, 3'd3};
        shifts = {2'd1, 2'd1, 2'd1, 2'd1, 2'd1};
        inverse = 32'h00ca4588;
      end
      10'd360: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd3, 3'd5, 3'd6};
        shifts = {2'd0, 2'd1, 2'd1, 2'd1, 2'd2};
        inverse = 32'h00b60b61;
      end
      10'd384: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd4, 3'd4, 3'd6};
        shifts = {2'd0, 2'd1, 2'd1, 2'd1, 2'd2};
        inverse = 32'h00aaaaab;
      end
      10'd432: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd3, 3'd6, 3'd6};
        shifts = {2'd0, 2'd1, 2'd1, 2'd1, 2'd2};
        inverse = 32'h0097b426;
      end
      10'd480: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd4, 3'd5, 3'd6};
        shifts = {2'd0, 2'd1, 2'd1, 2'd1, 2'd2};
        inverse = 32'h00888889;
      end
      10'd540: begin
        passes = 3'd5;
        radices = {3'd4, 3'd3, 3'd3, 3'd3, 3'd5};
        shifts = {2'd1, 2'd1, 2'd1, 2'd0, 2'd2};
        inverse = 32'h00795ceb;
      end
      10'd576: begin
        passes = 3'd4;
        radices = {3'd0, 3'd4, 3'd4, 3'd6, 3'd6};
        shifts = {2'd0, 2'd1, 2'd1, 2'd1, 2'd2};
        inverse = 32'h0071c71c;
      end
      default: begin
        supported = 1'b0;
      end
    endcase
  end

endmodule
