// Reference sequences of the PSCCH and PSSCH DMRS, a few samples a cycle, as cosine and sine.
module slrx_dmrs_gen
  import slrx_pkg::*;
#(
  parameter int LANE_COUNT = 2                   // 1 or 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        abort,
  input  logic                        start,
  input  logic                        pssch,
  input  logic [1:0]                  cyclic_shift,     // PSCCH shift index, 0 for the test
  input  logic [9:0]                  length,
  input  logic [15:0]                 n_id,
  input  logic [3:0]                  subframe_number,
  input  logic                        load_row,         // pulse: set up the next DMRS symbol
  output logic                        row_ready,
  input  logic                        advance,          // the estimator's pipeline moves
  input  logic                        issue,            // step to the next group of samples
  input  logic                        replay,           // refill the sine generator from the history
  output logic [LANE_COUNT-1:0][15:0] reference_cos,
  output logic [LANE_COUNT-1:0][15:0] reference_sin
);

  localparam int PHASE_W = 28;                   // N_ZC * K is below 2^27, sums of two fit
  localparam int HISTORY = 5;                    // latency of slrx_sincos
  localparam int STEP_MULTIPLE = LANE_COUNT * LANE_COUNT;
  localparam int LAST_MULTIPLE = LANE_COUNT * (LANE_COUNT - 1) + LANE_COUNT * (LANE_COUNT + 1) / 2;

  // SIZE TABLE
  // Largest prime below the length, and K = round(2^26 / N_ZC), kept from the job start.
  logic [31:0] size_entry;
  logic [9:0]  prime_entry;
  logic [21:0] scale_entry;
  logic [9:0]  prime;
  logic [21:0] scale;

  always_comb begin
    case (length)
      10'd36:  size_entry = {10'd31, 22'd2164802};
      10'd48:  size_entry = {10'd47, 22'd1427848};
      10'd60:  size_entry = {10'd59, 22'd1137438};
      10'd72:  size_entry = {10'd71, 22'd945195};
      10'd96:  size_entry = {10'd89, 22'd754032};
      10'd108: size_entry = {10'd107, 22'd627186};
      10'd120: size_entry = {10'd113, 22'd593884};
      10'd144: size_entry = {10'd139, 22'd482798};
      10'd180: size_entry = {10'd179, 22'd374910};
      10'd192: size_entry = {10'd191, 22'd351355};
      10'd216: size_entry = {10'd211, 22'd318051};
      10'd240: size_entry = {10'd239, 22'd280790};
      10'd288: size_entry = {10'd283, 22'd237134};
      10'd300: size_entry = {10'd293, 22'd229040};
      10'd324: size_entry = {10'd317, 22'd211700};
      10'd360: size_entry = {10'd359, 22'd186933};
      10'd384: size_entry = {10'd383, 22'd175219};
      10'd432: size_entry = {10'd431, 22'd155705};
      10'd480: size_entry = {10'd479, 22'd140102};
      10'd540: size_entry = {10'd523, 22'd128315};
      default: size_entry = {10'd571, 22'd117529};
    endcase
  end

  assign prime_entry = size_entry[31:22];
  assign scale_entry = size_entry[21:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime <= '0;
      scale <= '0;
    end else if (start) begin
      prime <= prime_entry;
      scale <= scale_entry;
    end
  end

  // The job's kind and the parity of N_ID are kept from the start for the per-cycle paths.
  logic pssch_job;
  logic odd_identity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pssch_job <= 1'b0;
      odd_identity <= 1'b0;
    end else if (start) begin
      pssch_job <= pssch;
      odd_identity <= n_id[0];
    end
  end

  // SET-UP STATES
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_IDENTITY,       // c_init = N_ID / 30, and N_ZC * K
    SETUP_SHIFT,          // f_ss = (N_ID / 16) mod 30, Gold sequence to the subframe
    SETUP_GOLD,           // f_gh of the four DMRS symbols
    SETUP_ROOT,           // q = round(N_ZC (u + 1) / 31)
    SETUP_SCALE,          // q * K
    SETUP_PENDING         // scaled root waits for its row
  } setup_state_t;

  setup_state_t setup_state;
  logic [4:0]   setup_count;
  logic [1:0]   prepared_row;
  logic [26:0]  modulus;                         // N_ZC * K
  logic [4:0]   shift_group;                     // f_ss
  logic [3:0][4:0] group;                        // u of each DMRS symbol

  // SERIAL DIVIDER
  // Restoring division of 16 bits by 30 or 62, one quotient bit a cycle.
  logic [15:0] divide_word;                      // dividend in, quotient out
  logic [5:0]  divide_remainder;
  logic [5:0]  divisor;
  logic [6:0]  divide_trial;
  logic        divide_fits;

  assign divide_trial = {divide_remainder, divide_word[15]} - {1'b0, divisor};
  assign divide_fits = !divide_trial[6];

  // SHIFT-AND-ADD MULTIPLIER
  logic [26:0] multiply_sum;
  logic [9:0]  multiply_operand;

  // GOLD SEQUENCE
  logic        gold_start;
  logic        gold_advance;
  logic [15:0] gold_bits;

  slrx_gold #(
    .BITS (16)
  ) u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (gold_start),
    .c_init        ({15'd0, divide_word}),
    .advance       (gold_advance),
    .ready         (),
    .sequence_bits (gold_bits)
  );

  function automatic logic [4:0] modulo_30(input logic [7:0] value);
    logic [7:0] rest;
    rest = value;
    if (rest >= 8'd240) begin
      rest = rest - 8'd240;
    end
    if (rest >= 8'd120) begin
      rest = rest - 8'd120;
    end
    if (rest >= 8'd60) begin
      rest = rest - 8'd60;
    end
    if (rest >= 8'd30) begin
      rest = rest - 8'd30;
    end
    return rest[4:0];
  endfunction

  function automatic logic [4:0] add_modulo_30(input logic [4:0] a, input logic [4:0] b);
    logic [5:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 6'd30) ? 5'(sum - 6'd30) : sum[4:0];
  endfunction

  logic [4:0]  row_group;
  logic [14:0] root_product;
  logic [15:0] root_dividend;

  assign row_group = group[prepared_row];
  assign root_product = 15'(prime * 15'({1'b0, row_group} + 6'd1));
  assign root_dividend = {root_product, 1'b0} + 16'd31;

  // SET-UP SEQUENCE
  logic load_done;
  logic divide_step;
  logic multiply_step;

  assign divide_step = (setup_state == SETUP_IDENTITY && setup_count < 5'd16)
                       || (setup_state == SETUP_SHIFT && setup_count < 5'd16)
                       || (setup_state == SETUP_ROOT && setup_count != 5'd0 && setup_count < 5'd17);
  assign multiply_step = (setup_state == SETUP_IDENTITY || setup_state == SETUP_SCALE) && setup_count < 5'd10;
  assign gold_start = setup_state == SETUP_IDENTITY && setup_count == 5'd16;
  assign gold_advance = (setup_state == SETUP_SHIFT && setup_count < {subframe_number, 1'b0})
                        || (setup_state == SETUP_GOLD && setup_count == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      setup_state <= SETUP_IDLE;
      setup_count <= '0;
      prepared_row <= '0;
      modulus <= '0;
      shift_group <= '0;
      group <= '0;
      divide_word <= '0;
      divide_remainder <= '0;
      divisor <= '0;
      multiply_sum <= '0;
      multiply_operand <= '0;
    end else begin
      setup_count <= setup_count + 5'd1;

      if (divide_step) begin
        divide_word <= {divide_word[14:0], divide_fits};
        divide_remainder <= divide_fits ? divide_trial[5:0] : {divide_remainder[4:0], divide_word[15]};
      end

      if (multiply_step) begin
        multiply_sum <= {multiply_sum[25:0], 1'b0} + (multiply_operand[9] ? 27'(scale) : 27'd0);
        multiply_operand <= {multiply_operand[8:0], 1'b0};
      end

      case (setup_state)
        SETUP_IDLE: begin
          setup_count <= '0;
          if (start && pssch) begin
            setup_state <= SETUP_IDENTITY;
            prepared_row <= '0;
            divide_word <= n_id;
            divide_remainder <= '0;
            divisor <= 6'd30;
            multiply_sum <= '0;
            multiply_operand <= prime_entry;
          end
        end

        // the Gold sequence starts from the quotient, then the divider takes N_ID / 16
        SETUP_IDENTITY: begin
          if (setup_count == 5'd10) begin
            modulus <= multiply_sum;
          end
          if (setup_count == 5'd16) begin
            setup_state <= SETUP_SHIFT;
            setup_count <= '0;
            divide_word <= {4'd0, n_id[15:4]};
            divide_remainder <= '0;
          end
        end

        SETUP_SHIFT: begin
          if (setup_count == 5'd20) begin
            shift_group <= divide_remainder[4:0];
            setup_state <= SETUP_GOLD;
            setup_count <= '0;
          end
        end

        SETUP_GOLD: begin
          if (setup_count == 5'd0) begin
            group[0] <= add_modulo_30(modulo_30(gold_bits[7:0]), shift_group);
            group[1] <= add_modulo_30(modulo_30(gold_bits[15:8]), shift_group);
          end else begin
            group[2] <= add_modulo_30(modulo_30(gold_bits[7:0]), shift_group);
            group[3] <= add_modulo_30(modulo_30(gold_bits[15:8]), shift_group);
            setup_state <= SETUP_ROOT;
            setup_count <= '0;
          end
        end

        SETUP_ROOT: begin
          if (setup_count == 5'd0) begin
            divide_word <= root_dividend;
            divide_remainder <= '0;
            divisor <= 6'd62;
          end
          if (setup_count == 5'd17) begin
            setup_state <= SETUP_SCALE;
            setup_count <= '0;
            multiply_sum <= '0;
            multiply_operand <= divide_word[9:0];
          end
        end

        SETUP_SCALE: begin
          if (setup_count == 5'd10) begin
            setup_state <= SETUP_PENDING;
          end
        end

        SETUP_PENDING: begin
          setup_count <= '0;
          if (load_done) begin
            if (prepared_row == 2'd3) begin
              setup_state <= SETUP_IDLE;
            end else begin
              prepared_row <= prepared_row + 2'd1;
              setup_state <= SETUP_ROOT;
            end
          end
        end

        default: setup_state <= SETUP_IDLE;
      endcase
    end
  end

  // LANE STATE
  // PSSCH lane i holds P = T(k) K and E = (T(k + L) - T(k)) K modulo N_ZC K, with
  // T(k) = q k (k + 1) / 2; T is periodic in N_ZC, so k runs on past N_ZC unchanged.
  logic [LANE_COUNT-1:0][26:0] phase;
  logic [LANE_COUNT-1:0][26:0] increment;
  logic [26:0]                 increment_step;   // L^2 q K
  logic [LANE_COUNT-1:0][3:0]  shift_index;      // n_cs k mod 12
  logic [3:0]                  shift_step;       // n_cs L mod 12
  logic [4:0]                  pscch_index;      // k of lane 0
  logic [1:0]                  row;
  logic                        row_loaded;
  logic                        load_waiting;
  logic                        load_go;
  logic [2:0]                  load_multiple;
  logic [26:0]                 load_sum;
  logic [26:0]                 load_value;
  logic [3:0]                  cyclic_shift_value;

  assign cyclic_shift_value = pssch_job ? {1'b0, n_id[3:1]} : 4'(2'd3 * cyclic_shift);

  function automatic logic [26:0] add_modulo(input logic [26:0] a, input logic [26:0] b,
                                             input logic [26:0] m);
    logic [PHASE_W-1:0] sum;
    logic [PHASE_W-1:0] reduced;
    sum = PHASE_W'(a) + PHASE_W'(b);
    reduced = sum - PHASE_W'(m);
    return reduced[PHASE_W-1] ? sum[26:0] : reduced[26:0];
  endfunction

  function automatic logic [3:0] add_modulo_12(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

  function automatic logic [3:0] times_modulo_12(input logic [3:0] value, input int factor);
    logic [3:0] result;
    result = '0;
    for (int n = 0; n < factor; n++) begin
      result = add_modulo_12(result, value);
    end
    return result;
  endfunction

  // A PSSCH row loads the multiples 1 .. LAST of q K, one a cycle, once its root is ready.
  assign load_go = load_waiting && (!pssch_job || setup_state == SETUP_PENDING);
  assign load_value = (load_multiple == 3'd1) ? multiply_sum : load_sum;
  assign load_done = load_go && pssch_job && load_multiple == 3'(LAST_MULTIPLE);
  assign row_ready = row_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= '0;
      increment <= '0;
      increment_step <= '0;
      shift_index <= '0;
      shift_step <= '0;
      pscch_index <= '0;
      row <= '0;
      row_loaded <= 1'b0;
      load_waiting <= 1'b0;
      load_multiple <= '0;
      load_sum <= '0;
    end else if (start) begin
      row <= '0;
      row_loaded <= 1'b0;
      load_waiting <= 1'b0;
    end else if (load_row) begin
      row_loaded <= 1'b0;
      load_waiting <= 1'b1;
      load_multiple <= 3'd1;
      if (row_loaded) begin
        row <= row + 2'd1;
      end
    end else if (load_go) begin
      if (load_multiple == 3'd1) begin
        pscch_index <= '0;
        phase[0] <= '0;
        shift_step <= times_modulo_12(cyclic_shift_value, LANE_COUNT);
        for (int i = 0; i < LANE_COUNT; i++) begin
          shift_index[i] <= times_modulo_12(cyclic_shift_value, i);
        end
      end
      for (int i = 0; i < LANE_COUNT; i++) begin
        if (i * (i + 1) / 2 == int'(load_multiple)) begin
          phase[i] <= load_value;
        end
        if (LANE_COUNT * i + LANE_COUNT * (LANE_COUNT + 1) / 2 == int'(load_multiple)) begin
          increment[i] <= load_value;
        end
      end
      if (STEP_MULTIPLE == int'(load_multiple)) begin
        increment_step <= load_value;
      end
      load_sum <= add_modulo(load_value, multiply_sum, modulus);
      load_multiple <= load_multiple + 3'd1;
      if (!pssch_job || load_multiple == 3'(LAST_MULTIPLE)) begin
        row_loaded <= 1'b1;
        load_waiting <= 1'b0;
      end
    end else if (issue && advance) begin
      pscch_index <= pscch_index + 5'(LANE_COUNT);
      for (int i = 0; i < LANE_COUNT; i++) begin
        phase[i] <= add_modulo(phase[i], increment[i], modulus);
        increment[i] <= add_modulo(increment[i], increment_step, modulus);
        shift_index[i] <= add_modulo_12(shift_index[i], shift_step);
      end
    end
  end

  // ANGLES
  // Base sequence of group 8 for two resource blocks, phi mod 8, first sample lowest.
  localparam logic [31:0][2:0] PSCCH_PHASE = {
    24'd0,
    3'd5, 3'd1, 3'd5, 3'd5, 3'd5, 3'd1, 3'd5, 3'd5, 3'd5, 3'd1, 3'd7, 3'd7,
    3'd7, 3'd7, 3'd3, 3'd5, 3'd3, 3'd5, 3'd7, 3'd1, 3'd5, 3'd3, 3'd1, 3'd5
  };

  function automatic logic [15:0] shift_angle(input logic [3:0] index);
    case (index)
      4'd0:    return 16'd0;
      4'd1:    return 16'd5461;
      4'd2:    return 16'd10923;
      4'd3:    return 16'd16384;
      4'd4:    return 16'd21845;
      4'd5:    return 16'd27307;
      4'd6:    return 16'd32768;
      4'd7:    return 16'd38229;
      4'd8:    return 16'd43691;
      4'd9:    return 16'd49152;
      4'd10:   return 16'd54613;
      default: return 16'd60075;
    endcase
  endfunction

  logic [LANE_COUNT-1:0][15:0] angle;
  logic [LANE_COUNT-1:0][15:0] angle_register;
  logic [LANE_COUNT-1:0][16:0] zc_angle;
  logic [LANE_COUNT-1:0][4:0]  sample_index;
  logic [LANE_COUNT-1:0][15:0] base_angle;
  logic                        cover_negative;

  assign cover_negative = pssch_job && odd_identity && row[0];

  always_comb begin
    for (int i = 0; i < LANE_COUNT; i++) begin
      zc_angle[i] = 17'((phase[i] + 27'd512) >> 10);
      sample_index[i] = pscch_index + 5'(i);
      if (pssch_job) begin
        base_angle[i] = 16'(-zc_angle[i]);
      end else begin
        base_angle[i] = {PSCCH_PHASE[sample_index[i]], 13'd0};
      end
      angle[i] = base_angle[i] + shift_angle(shift_index[i]) + {cover_negative, 15'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle_register <= '0;
    end else if (advance) begin
      angle_register <= angle;
    end
  end

  // SINE GENERATORS AND REPLAY
  // The sine generator cannot stop, so the estimator keeps the last five angles it fed
  // and feeds them again before it moves on after a hold.
  logic [HISTORY-1:0][LANE_COUNT-1:0][15:0] history;
  logic [LANE_COUNT-1:0][15:0]              sine_angle;

  assign sine_angle = replay ? history[HISTORY-1] : angle_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (advance || replay) begin
      history <= {history[HISTORY-2:0], sine_angle};
    end
  end

  for (genvar i = 0; i < LANE_COUNT; i++) begin : g_sine
    slrx_sincos u_sincos (
      .clk    (clk),
      .rst_n  (rst_n),
      .angle  (sine_angle[i]),
      .cosine (reference_cos[i]),
      .sine   (reference_sin[i])
    );
  end

endmodule
