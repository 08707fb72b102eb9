// Linear insertion sorter: identical cells that keep their values in ascending order.
module slrx_cfar_sorter #(
  parameter int CELLS = 9,
  parameter int WIDTH = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        insert,
  input  logic [WIDTH-1:0]            value,
  output logic [CELLS-1:0][WIDTH-1:0] cells        // cell 0 holds the smallest value
);

  logic [CELLS-1:0] occupied;
  logic [CELLS-1:0] above;                         // empty, or larger than the new value

  // Every cell compares itself with the new value at once. A cell above the new value
  // takes its lower neighbour's value, or the new value where that neighbour stays.
  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    logic             take_lower;
    logic [WIDTH-1:0] lower_value;
    logic             lower_occupied;

    assign above[i] = !occupied[i] || cells[i] > value;

    if (i == 0) begin : g_bottom
      assign take_lower = 1'b0;
      assign lower_value = '0;
      assign lower_occupied = 1'b0;
    end else begin : g_upper
      assign take_lower = above[i-1];
      assign lower_value = cells[i-1];
      assign lower_occupied = occupied[i-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        cells[i] <= '0;
        occupied[i] <= 1'b0;
      end else if (insert && above[i]) begin
        cells[i] <= take_lower ? lower_value : value;
        occupied[i] <= take_lower ? lower_occupied : 1'b1;
      end
    end
  end

endmodule
