// Branch metrics and the 64-state add-compare-select array, one trellis step a cycle.
module slrx_viterbi_acs
  import slrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cancel,
  input  logic        clear,                // all path metrics equal before the first pass
  input  logic        soft_valid,
  input  logic        soft_keep,            // the step's decisions go to the survivor memory
  input  logic [23:0] soft_bits,
  input  logic [23:0] soft_magnitude,
  output logic        write_next,           // decisions of a kept step arrive next cycle
  output logic [63:0] decisions             // 1: state s came from its odd predecessor
);

  localparam int STATES = 64;
  localparam int METRIC_BITS = 13;          // spread of at most 6 x 384, plus one branch
  localparam logic [6:0] GENERATOR_0 = 7'o133;
  localparam logic [6:0] GENERATOR_1 = 7'o171;
  localparam logic [6:0] GENERATOR_2 = 7'o165;

  // Label of the branch into `state` from its even predecessor; the branch
  // from the odd one carries the complement, since every generator has both
  // end taps.
  function automatic logic [2:0] even_label(input int state);
    logic [6:0] register;
    register = 7'(((state >> 5) << 6) | ((state & 31) << 1));
    return {^(register & GENERATOR_2), ^(register & GENERATOR_1), ^(register & GENERATOR_0)};
  endfunction

  // BRANCH METRICS
  // A label's metric adds |r| of every stream whose bit agrees with the sign
  // of r. epsilon = metric(label) - metric(~label) + 1 carries the +1 of the
  // two's complement in the compare below.
  logic [2:0][7:0]  magnitude_positive;
  logic [2:0][7:0]  magnitude_negative;
  logic [7:0][8:0]  metric_next;
  logic [7:0][9:0]  epsilon_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      magnitude_positive[i] = soft_bits[8*i + 7] ? 8'd0 : soft_magnitude[8*i +: 8];
      magnitude_negative[i] = soft_bits[8*i + 7] ? soft_magnitude[8*i +: 8] : 8'd0;
    end
    for (int label = 0; label < 8; label++) begin
      metric_next[label] = '0;
      epsilon_next[label] = 10'd1 + 10'(label[0]) + 10'(label[1]) + 10'(label[2]);
      for (int i = 0; i < 3; i++) begin
        metric_next[label] = metric_next[label]
          + 9'(label[i] ? magnitude_negative[i] : magnitude_positive[i]);
        epsilon_next[label] = epsilon_next[label]
          + ({{2{soft_bits[8*i + 7]}}, soft_bits[8*i +: 8]} ^ {10{label[i]}});
      end
    end
  end

  logic [7:0][8:0] branch_metric;
  logic [7:0][9:0] epsilon;
  logic            branch_valid;
  logic            branch_keep;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      branch_valid <= 1'b0;
      branch_keep <= 1'b0;
    end else begin
      branch_valid <= soft_valid;
      branch_keep <= soft_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_valid) begin
      branch_metric <= metric_next;
      epsilon <= epsilon_next;
    end
  end

  assign write_next = branch_valid && branch_keep;

  // ADD COMPARE SELECT
  // Path metrics wrap modulo 2^13. Their spread stays below 2^12, so the sign
  // of a wrapped difference orders two candidates correctly. A clear selects
  // neither candidate, which zeroes every path metric. The metrics are kept
  // inverted, so that the inverting flop outputs feed the adders and the
  // select ends in an inverting gate.
  logic [STATES-1:0][METRIC_BITS-1:0] path_metric_n;
  logic [STATES-1:0][METRIC_BITS-1:0] path_metric;
  logic [STATES-1:0][METRIC_BITS-1:0] path_metric_next;
  logic [STATES-1:0]                  decision_next;

  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int EVEN = 2 * (s % 32);
    localparam logic [2:0] LABEL = even_label(s);

    logic [METRIC_BITS-1:0] from_even;
    logic [METRIC_BITS-1:0] from_odd;
    logic [METRIC_BITS-1:0] difference;
    logic                   take_even;
    logic                   take_odd;

    assign from_even = path_metric[EVEN] + METRIC_BITS'(branch_metric[LABEL]);
    assign from_odd = path_metric[EVEN + 1] + METRIC_BITS'(branch_metric[~LABEL]);
    assign difference = path_metric[EVEN] + ~path_metric[EVEN + 1]
      + {{(METRIC_BITS - 10){epsilon[LABEL][9]}}, epsilon[LABEL]};
    assign decision_next[s] = difference[METRIC_BITS-1];
    assign take_even = !decision_next[s] && !clear;
    assign take_odd = decision_next[s] && !clear;
    assign path_metric_next[s] = (from_even & {METRIC_BITS{take_even}}) | (from_odd & {METRIC_BITS{take_odd}});
  end

  assign path_metric = ~path_metric_n;

  always_ff @(posedge clk) begin
    if (branch_valid || clear) begin
      path_metric_n <= ~path_metric_next;
    end
  end

  always_ff @(posedge clk) begin
    if (branch_valid) begin
      decisions <= decision_next;
    end
  end

endmodule
