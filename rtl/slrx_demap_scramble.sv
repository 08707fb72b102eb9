// Scrambling sequence of nine rate-matching columns at once, by jumps of the Gold registers.
module slrx_demap_scramble (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,                // load c_init and begin the jumps
  input  logic        stop,                 // abort
  input  logic [30:0] c_init,
  input  logic [11:0] stride,               // bits of one column, M Qm, a multiple of 8
  input  logic [1:0]  modulation,           // 0 QPSK, 1 16QAM, 2 64QAM
  input  logic [8:0]  advance,              // column c steps on by Qm bits
  output logic        ready,
  output logic [5:0]  column_bits [9]       // next six bits of each column, c(i) in bit 0
);

  localparam int OFFSET = 1600;             // N_C of TS 36.211 clause 7.2

  // JUMP MATRICES
  // Row j of a jump by n holds the present register bits whose sum is the bit j after n steps.
  function automatic logic [30:0][30:0] jump_rows(input bit second, input int steps);
    logic [30:0][30:0] window;
    logic [30:0]       feedback;
    for (int j = 0; j < 31; j++) begin
      window[j] = 31'd1 << j;
    end
    for (int n = 0; n < steps; n++) begin
      feedback = second ? (window[3] ^ window[2] ^ window[1] ^ window[0]) : (window[3] ^ window[0]);
      for (int j = 0; j < 30; j++) begin
        window[j] = window[j + 1];
      end
      window[30] = feedback;
    end
    return window;
  endfunction

  localparam logic [30:0][30:0] X1_BY_8 = jump_rows(1'b0, 8);
  localparam logic [30:0][30:0] X2_BY_8 = jump_rows(1'b1, 8);
  localparam logic [30:0][30:0] X1_BY_64 = jump_rows(1'b0, 64);
  localparam logic [30:0][30:0] X2_BY_64 = jump_rows(1'b1, 64);
  localparam logic [30:0][30:0] X1_BY_512 = jump_rows(1'b0, 512);
  localparam logic [30:0][30:0] X2_BY_512 = jump_rows(1'b1, 512);
  localparam logic [30:0][30:0] X1_BY_2 = jump_rows(1'b0, 2);
  localparam logic [30:0][30:0] X2_BY_2 = jump_rows(1'b1, 2);
  localparam logic [30:0][30:0] X1_BY_4 = jump_rows(1'b0, 4);
  localparam logic [30:0][30:0] X2_BY_4 = jump_rows(1'b1, 4);
  localparam logic [30:0][30:0] X1_BY_6 = jump_rows(1'b0, 6);
  localparam logic [30:0][30:0] X2_BY_6 = jump_rows(1'b1, 6);

  function automatic logic [30:0] jump(input logic [30:0] state, input logic [30:0][30:0] rows);
    logic [30:0] result;
    for (int j = 0; j < 31; j++) begin
      result[j] = ^(state & rows[j]);
    end
    return result;
  endfunction

  // MASTER REGISTERS
  // They run 1,600 steps and then one column stride at a time, by the largest of 512, 64
  // and 8 steps that still fits, and each column register takes a copy on the way.
  logic [30:0] master_x1;                   // x1(n) .. x1(n + 30), x1(n) in bit 0
  logic [30:0] master_x2;
  logic [12:0] remaining;
  logic [3:0]  column;
  logic        running;
  logic [30:0] column_x1 [9];
  logic [30:0] column_x2 [9];

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      master_x1 <= '0;
      master_x2 <= '0;
      remaining <= '0;
      column <= '0;
      running <= 1'b0;
      ready <= 1'b0;
    end else if (start) begin
      master_x1 <= 31'd1;
      master_x2 <= c_init;
      remaining <= 13'(OFFSET);
      column <= '0;
      running <= 1'b1;
      ready <= 1'b0;
    end else if (running) begin
      if (remaining == '0) begin
        remaining <= {1'b0, stride};
        column <= column + 4'd1;
        if (column == 4'd8) begin
          running <= 1'b0;
          ready <= 1'b1;
        end
      end else if (remaining >= 13'd512) begin
        master_x1 <= jump(master_x1, X1_BY_512);
        master_x2 <= jump(master_x2, X2_BY_512);
        remaining <= remaining - 13'd512;
      end else if (remaining >= 13'd64) begin
        master_x1 <= jump(master_x1, X1_BY_64);
        master_x2 <= jump(master_x2, X2_BY_64);
        remaining <= remaining - 13'd64;
      end else begin
        master_x1 <= jump(master_x1, X1_BY_8);
        master_x2 <= jump(master_x2, X2_BY_8);
        remaining <= remaining - 13'd8;
      end
    end
  end

  // COLUMN REGISTERS
  for (genvar c = 0; c < 9; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_x1[c] <= '0;
        column_x2[c] <= '0;
      end else if (running && remaining == '0 && column == 4'(c)) begin
        column_x1[c] <= master_x1;
        column_x2[c] <= master_x2;
      end else if (advance[c]) begin
        case (modulation)
          2'd1: begin
            column_x1[c] <= jump(column_x1[c], X1_BY_4);
            column_x2[c] <= jump(column_x2[c], X2_BY_4);
          end
          2'd2: begin
            column_x1[c] <= jump(column_x1[c], X1_BY_6);
            column_x2[c] <= jump(column_x2[c], X2_BY_6);
          end
          default: begin
            column_x1[c] <= jump(column_x1[c], X1_BY_2);
            column_x2[c] <= jump(column_x2[c], X2_BY_2);
          end
        endcase
      end
    end

    assign column_bits[c] = column_x1[c][5:0] ^ column_x2[c][5:0];
  end

endmodule
