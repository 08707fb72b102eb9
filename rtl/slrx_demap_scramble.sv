// Scrambling sequence of the nine rate-matching columns, one Gold register pair per column in a ring.
module slrx_demap_scramble (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,                // load c_init and begin the jumps
  input  logic        stop,                 // abort
  input  logic [30:0] c_init,
  input  logic [11:0] stride,               // bits of one column, M Qm, a multiple of 8
  input  logic        wide,                 // a read covers twelve bits of its column, else eight
  input  logic        rotate,               // the head column's read arrives
  output logic        ready,
  output logic [11:0] window                // next twelve bits of the head column, c(i) in bit 0
);

  localparam int OFFSET = 1600;             // N_C of TS 36.211 clause 7.2

  // JUMP MATRICES
  // Row j of a jump by n holds the present register bits whose sum is the bit j after n steps.
  function automatic logic [30:0][30:0] jump_rows(input bit second, input int steps);
    logic [30:0][30:0] window_rows;
    logic [30:0]       feedback;
    for (int j = 0; j < 31; j++) begin
      window_rows[j] = 31'd1 << j;
    end
    for (int n = 0; n < steps; n++) begin
      feedback = second ? (window_rows[3] ^ window_rows[2] ^ window_rows[1] ^ window_rows[0])
                        : (window_rows[3] ^ window_rows[0]);
      for (int j = 0; j < 30; j++) begin
        window_rows[j] = window_rows[j + 1];
      end
      window_rows[30] = feedback;
    end
    return window_rows;
  endfunction

  localparam logic [30:0][30:0] X1_BY_8 = jump_rows(1'b0, 8);
  localparam logic [30:0][30:0] X2_BY_8 = jump_rows(1'b1, 8);
  localparam logic [30:0][30:0] X1_BY_12 = jump_rows(1'b0, 12);
  localparam logic [30:0][30:0] X2_BY_12 = jump_rows(1'b1, 12);
  localparam logic [30:0][30:0] X1_BY_64 = jump_rows(1'b0, 64);
  localparam logic [30:0][30:0] X2_BY_64 = jump_rows(1'b1, 64);
  localparam logic [30:0][30:0] X1_BY_512 = jump_rows(1'b0, 512);
  localparam logic [30:0][30:0] X2_BY_512 = jump_rows(1'b1, 512);

  function automatic logic [30:0] jump(input logic [30:0] state, input logic [30:0][30:0] rows);
    logic [30:0] result;
    for (int j = 0; j < 31; j++) begin
      result[j] = ^(state & rows[j]);
    end
    return result;
  endfunction

  // MASTER REGISTERS
  // They run 1,600 steps and then one column stride at a time, by the largest of 512, 64
  // and 8 steps that still fits, and push a copy into the ring at every column start.
  logic [30:0] master_x1;                   // x1(n) .. x1(n + 30), x1(n) in bit 0
  logic [30:0] master_x2;
  logic [12:0] remaining;
  logic [3:0]  column;
  logic        running;
  logic        push;

  assign push = running && (remaining == '0);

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

  // COLUMN RING
  // Reads arrive column by column, 0 to 8 and again, so the head always holds the column of
  // the next arrival. It leaves the head, steps on by the bits that its read used and
  // re-enters at the tail. Odd entries are kept inverted, so that every move along the ring
  // runs from the inverting output of one flop straight into the next.
  logic [30:0] ring_x1 [9];                 // inverted where the entry is odd
  logic [30:0] ring_x2 [9];
  logic [30:0] tail_x1;
  logic [30:0] tail_x2;

  always_comb begin
    if (push) begin
      tail_x1 = master_x1;
      tail_x2 = master_x2;
    end else if (wide) begin
      tail_x1 = jump(ring_x1[0], X1_BY_12);
      tail_x2 = jump(ring_x2[0], X2_BY_12);
    end else begin
      tail_x1 = jump(ring_x1[0], X1_BY_8);
      tail_x2 = jump(ring_x2[0], X2_BY_8);
    end
  end

  // The ring has no reset: every job fills it before its first read.
  always_ff @(posedge clk) begin
    if (push || rotate) begin
      for (int c = 0; c < 8; c++) begin
        ring_x1[c] <= ~ring_x1[c + 1];
        ring_x2[c] <= ~ring_x2[c + 1];
      end
      ring_x1[8] <= tail_x1;
      ring_x2[8] <= tail_x2;
    end
  end

  assign window = ring_x1[0][11:0] ^ ring_x2[0][11:0];

endmodule
