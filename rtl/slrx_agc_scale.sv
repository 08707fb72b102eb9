// Symbol-0 gain sqrt(P1/P0) per antenna by a serial divider and a serial square root.
module slrx_agc_scale
  import slrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  output logic        busy,
  input  logic [47:0] power0_ant0,
  input  logic [47:0] power0_ant1,
  input  logic [47:0] power1_ant0,
  input  logic [47:0] power1_ant1,
  output logic [15:0] gain_ant0,
  output logic [15:0] gain_ant1
);

  // The quotient P1 * 2^30 / P0 is taken to 34 bits. Its integer square root
  // is 2^15 sqrt(P1 / P0) rounded down, so adding one and halving rounds the
  // Q2.14 gain half up.
  localparam int QUOTIENT_W = 34;
  localparam int ROOT_W = QUOTIENT_W / 2;
  localparam int REMAINDER_W = 48;
  localparam int SQUARE_W = ROOT_W + 4;           // square root remainder with its two new bits
  localparam logic [15:0] GAIN_ONE = 16'd16384;
  localparam logic [15:0] GAIN_MAX = 16'hFFFF;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DIVIDE,
    ROOT,
    ROUND
  } state_t;

  state_t                 state;
  logic                   antenna;
  logic [5:0]             count;
  logic [REMAINDER_W-1:0] remainder;
  logic [QUOTIENT_W-1:0]  quotient;
  logic [ROOT_W-1:0]      root;
  logic                   special;                // P0 of zero or a saturated quotient
  logic [15:0]            special_gain;
  logic [15:0]            gain;
  logic [15:0]            gain_first;             // antenna 0, until both are done

  logic [47:0]            power0;
  logic [47:0]            power1;
  logic [48:0]            overflow_difference;
  logic                   power0_zero;
  logic                   saturated;
  logic [REMAINDER_W+1:0] divide_difference;
  logic [REMAINDER_W:0]   divide_shifted;
  logic [SQUARE_W-1:0]    root_shifted;
  logic [SQUARE_W:0]      root_difference;
  logic [ROOT_W:0]        root_rounded;

  assign power0 = antenna ? power0_ant1 : power0_ant0;
  assign power1 = antenna ? power1_ant1 : power1_ant0;

  // SPECIAL CASES
  // P1 >= 16 P0 puts the quotient at 2^34 or more, where the gain saturates.
  assign power0_zero = power0 == 48'd0;
  assign overflow_difference = {5'd0, power1[47:4]} - {1'b0, power0};
  assign saturated = !overflow_difference[48];

  // DIVIDER STEP
  // The remainder stays below P0, so one subtraction a cycle decides a bit.
  assign divide_shifted = {remainder, quotient[QUOTIENT_W-1]};
  assign divide_difference = {1'b0, divide_shifted} - {2'd0, power0};

  // SQUARE ROOT STEP
  assign root_shifted = {remainder[SQUARE_W-3:0], quotient[QUOTIENT_W-1 -: 2]};
  assign root_difference = {1'b0, root_shifted} - {1'b0, 2'd0, root, 2'b01};

  assign root_rounded = {1'b0, root} + 18'd1;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      antenna <= 1'b0;
      count <= '0;
    end else if (abort) begin
      state <= IDLE;
      busy <= 1'b0;
      antenna <= 1'b0;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            busy <= 1'b1;
            antenna <= 1'b0;
          end
        end
        LOAD: begin
          count <= 6'(QUOTIENT_W - 1);
          if (power0_zero || saturated) begin
            state <= ROUND;
          end else begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            state <= ROOT;
            count <= 6'(ROOT_W - 1);
          end
        end
        ROOT: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          if (antenna) begin
            state <= IDLE;
            busy <= 1'b0;
            antenna <= 1'b0;
          end else begin
            state <= LOAD;
            antenna <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
      root <= '0;
      special <= 1'b0;
      special_gain <= GAIN_ONE;
    end else begin
      case (state)
        LOAD: begin
          remainder <= {4'd0, power1[47:4]};
          quotient <= {power1[3:0], 30'd0};
          root <= '0;
          special <= power0_zero || saturated;
          special_gain <= power0_zero ? GAIN_ONE : GAIN_MAX;
        end
        DIVIDE: begin
          quotient <= {quotient[QUOTIENT_W-2:0], !divide_difference[REMAINDER_W+1]};
          if (count == 6'd0) begin
            remainder <= '0;
          end else if (divide_difference[REMAINDER_W+1]) begin
            remainder <= divide_shifted[REMAINDER_W-1:0];
          end else begin
            remainder <= divide_difference[REMAINDER_W-1:0];
          end
        end
        ROOT: begin
          quotient <= {quotient[QUOTIENT_W-3:0], 2'd0};
          root <= {root[ROOT_W-2:0], !root_difference[SQUARE_W]};
          if (root_difference[SQUARE_W]) begin
            remainder <= REMAINDER_W'(root_shifted);
          end else begin
            remainder <= REMAINDER_W'(root_difference[SQUARE_W-1:0]);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ROUNDING
  always_comb begin
    if (special) begin
      gain = special_gain;
    end else if (root_rounded[ROOT_W]) begin
      gain = GAIN_MAX;
    end else begin
      gain = root_rounded[ROOT_W-1:1];
    end
  end

  // GAINS
  // Both gains change together at the end of the job, so an abort leaves the
  // last complete pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_first <= GAIN_ONE;
      gain_ant0 <= GAIN_ONE;
      gain_ant1 <= GAIN_ONE;
    end else if (!abort && state == ROUND) begin
      if (antenna) begin
        gain_ant0 <= gain_first;
        gain_ant1 <= gain;
      end else begin
        gain_first <= gain;
      end
    end
  end

endmodule
