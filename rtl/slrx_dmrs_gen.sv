// Reference sequences of the PSCCH and PSSCH DMRS, one sample a step, as cosine and sine.
module slrx_dmrs_gen
  import slrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  input  logic        pssch,
  input  logic        pairs,              // PSCCH test: steps of two samples, unshifted
  input  logic [1:0]  cyclic_shift,       // PSCCH shift index
  input  logic [9:0]  length,
  input  logic [15:0] n_id,
  input  logic [3:0]  subframe_number,
  input  logic        load_row,           // pulse: set up the next DMRS symbol
  output logic        row_ready,
  input  logic        advance,            // the estimator's pipeline moves
  input  logic        issue,              // step to the next sample, or pair of samples
  input  logic        replay,             // refill the sine generator from the history
  output logic [15:0] reference_cos,      // sample k, six steps after its issue
  output logic [15:0] reference_sin,
  output logic [15:0] pair_cos,           // sample k + 1 of a test pair, in the same cycle
  output logic [15:0] pair_sin
);

  localparam int PHASE_W = 28;            // N_ZC * K is below 2^27, sums of two fit
  localparam int HISTORY = 5;             // latency of slrx_sincos

  // SIZE TABLE
  // Largest prime below the length, and K = round(2^26 / N_ZC). The length holds until
  // the job ends, and only the serial set-up reads the table.
  logic [31:0] size_entry;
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

  assign prime = size_entry[31:22];
  assign scale = size_entry[21:0];

  // The job's kind and the parity of N_ID are kept from the start for the per-cycle paths.
  logic       pssch_job;
  logic       pair_job;
  logic       odd_identity;
  logic [3:0] cyclic_shift_value;         // n_cs

  always_ff @(posedge clk) begin
    if (start) begin
      pssch_job <= pssch;
      pair_job <= pairs;
      odd_identity <= n_id[0];
      if (pssch) begin
        cyclic_shift_value <= {1'b0, n_id[3:1]};
      end else if (pairs) begin
        cyclic_shift_value <= '0;
      end else begin
        cyclic_shift_value <= 4'(2'd3 * cyclic_shift);
      end
    end
  end

  // SET-UP STATES
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_IDENTITY,       // c_init = N_ID / 30, and N_ZC * K
    SETUP_SHIFT,          // f_ss = (N_ID / 16) mod 30, Gold sequence to the subframe
    SETUP_ROOT,           // u, then q = round(N_ZC (u + 1) / 31)
    SETUP_SCALE,          // q * K
    SETUP_PENDING         // scaled root waits for its row
  } setup_state_t;

  setup_state_t setup_state;
  logic [5:0]   setup_count;
  logic [1:0]   prepared_row;
  logic [26:0]  modulus;                  // N_ZC * K
  logic [4:0]   shift_group;              // f_ss
  logic [4:0]   row_group;                // u of the DMRS symbol being prepared

  // SERIAL DIVIDER
  // Restoring division of 16 bits by 30 or 62, one quotient bit a cycle.
  logic [15:0] divide_word;               // dividend in, quotient out
  logic [5:0]  divide_remainder;
  logic        divide_by_62;
  logic [6:0]  divide_trial;
  logic        divide_fits;

  assign divide_trial = {divide_remainder, divide_word[15]} - (divide_by_62 ? 7'd62 : 7'd30);
  assign divide_fits = !divide_trial[6];

  // SHIFT-AND-ADD MULTIPLIER
  logic [26:0] multiply_sum;
  logic [9:0]  multiply_operand;

  // GOLD SEQUENCE
  // One step gives the eight bits of f_gh of one DMRS symbol. N_ID / 30 has 12 bits.
  logic       gold_start;
  logic       gold_advance;
  logic [7:0] gold_bits;

  slrx_gold #(
    .BITS (8)
  ) u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (gold_start),
    .c_init        ({19'd0, divide_word[11:0]}),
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

  logic [14:0] root_product;
  logic [15:0] root_dividend;

  assign root_product = 15'(prime * 15'({1'b0, row_group} + 6'd1));
  assign root_dividend = {root_product, 1'b0} + 16'd31;

  // SET-UP SEQUENCE
  logic load_done;
  logic divide_step;
  logic multiply_step;

  assign divide_step = (setup_state == SETUP_IDENTITY && setup_count < 6'd16)
                       || (setup_state == SETUP_SHIFT && setup_count < 6'd16)
                       || (setup_state == SETUP_ROOT && setup_count >= 6'd2 && setup_count < 6'd18);
  assign multiply_step = (setup_state == SETUP_IDENTITY || setup_state == SETUP_SCALE) && setup_count < 6'd10;
  assign gold_start = setup_state == SETUP_IDENTITY && setup_count == 6'd16;
  assign gold_advance = (setup_state == SETUP_SHIFT && setup_count < {subframe_number, 2'b00})
                        || (setup_state == SETUP_ROOT && setup_count == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      setup_state <= SETUP_IDLE;
      setup_count <= '0;
      prepared_row <= '0;
    end else begin
      setup_count <= setup_count + 6'd1;
      case (setup_state)
        SETUP_IDLE: begin
          setup_count <= '0;
          if (start && pssch) begin
            setup_state <= SETUP_IDENTITY;
            prepared_row <= '0;
          end
        end

        SETUP_IDENTITY: begin
          if (setup_count == 6'd16) begin
            setup_state <= SETUP_SHIFT;
            setup_count <= '0;
          end
        end

        // the divider's 16 steps and the Gold sequence's 4 n_ssf steps, whichever is longer
        SETUP_SHIFT: begin
          if (setup_count >= 6'd16 && setup_count >= {subframe_number, 2'b00}) begin
            setup_state <= SETUP_ROOT;
            setup_count <= '0;
          end
        end

        SETUP_ROOT: begin
          if (setup_count == 6'd18) begin
            setup_state <= SETUP_SCALE;
            setup_count <= '0;
          end
        end

        SETUP_SCALE: begin
          if (setup_count == 6'd10) begin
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

  // SET-UP DATA
  // Divider, multiplier and groups are used only in the states that load them first.
  always_ff @(posedge clk) begin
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
        divide_word <= n_id;
        divide_remainder <= '0;
        divide_by_62 <= 1'b0;
        multiply_sum <= '0;
        multiply_operand <= prime;
      end

      // the Gold sequence starts from the quotient, then the divider takes N_ID / 16
      SETUP_IDENTITY: begin
        if (setup_count == 6'd10) begin
          modulus <= multiply_sum;
        end
        if (setup_count == 6'd16) begin
          divide_word <= {4'd0, n_id[15:4]};
          divide_remainder <= '0;
        end
      end

      SETUP_SHIFT: begin
        shift_group <= divide_remainder[4:0];
      end

      SETUP_ROOT: begin
        if (setup_count == 6'd0) begin
          row_group <= add_modulo_30(modulo_30(gold_bits), shift_group);
        end
        if (setup_count == 6'd1) begin
          divide_word <= root_dividend;
          divide_remainder <= '0;
          divide_by_62 <= 1'b1;
        end
        if (setup_count == 6'd18) begin
          multiply_sum <= '0;
          multiply_operand <= divide_word[9:0];
        end
      end

      default: ;
    endcase
  end

  // SAMPLE STATE
  // A PSSCH row holds P = T(k) K and E = (T(k + 1) - T(k)) K modulo N_ZC K, with
  // T(k) = q k (k + 1) / 2; T is periodic in N_ZC, so k runs on past N_ZC unchanged.
  logic [26:0] phase;
  logic [26:0] increment;
  logic [26:0] increment_step;            // q K
  logic [3:0]  shift_index;               // n_cs k mod 12
  logic [4:0]  pscch_index;               // k
  logic [1:0]  row;
  logic        row_loaded;
  logic        load_waiting;
  logic        load_go;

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

  // A PSSCH row loads q K once its root is ready.
  assign load_go = load_waiting && (!pssch_job || setup_state == SETUP_PENDING);
  assign load_done = load_go && pssch_job;
  assign row_ready = row_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      row <= '0;
      row_loaded <= 1'b0;
      load_waiting <= 1'b0;
    end else if (start) begin
      row <= '0;
      row_loaded <= 1'b0;
      load_waiting <= 1'b0;
    end else if (load_row) begin
      row_loaded <= 1'b0;
      load_waiting <= 1'b1;
      if (row_loaded) begin
        row <= row + 2'd1;
      end
    end else if (load_go) begin
      row_loaded <= 1'b1;
      load_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      phase <= '0;
      increment <= multiply_sum;
      increment_step <= multiply_sum;
      shift_index <= '0;
      pscch_index <= '0;
    end else if (issue && advance) begin
      phase <= add_modulo(phase, increment, modulus);
      increment <= add_modulo(increment, increment_step, modulus);
      shift_index <= add_modulo_12(shift_index, cyclic_shift_value);
      pscch_index <= pscch_index + (pair_job ? 5'd2 : 5'd1);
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

  logic [15:0] angle;
  logic [15:0] angle_register;
  logic [16:0] zc_angle;
  logic [15:0] base_angle;
  logic        cover_negative;
  logic [2:0]  pair_octant;

  assign cover_negative = pssch_job && odd_identity && row[0];
  assign zc_angle = 17'((phase + 27'd512) >> 10);
  assign base_angle = pssch_job ? 16'(-zc_angle) : {PSCCH_PHASE[pscch_index], 13'd0};
  assign angle = base_angle + shift_angle(shift_index) + {cover_negative, 15'd0};
  assign pair_octant = PSCCH_PHASE[5'(pscch_index + 5'd1)];

  // PAIR REFERENCE
  // An odd multiple of an eighth turn comes out of the sine generator as 23171 or
  // -23170, so the second sample of a test pair needs only its two signs, delayed
  // as long as the sine generator takes.
  logic [HISTORY:0][1:0] pair_signs;        // cosine and sine negative

  always_ff @(posedge clk) begin
    if (advance) begin
      angle_register <= angle;
      pair_signs <= {pair_signs[HISTORY-1:0], {pair_octant[1] ^ pair_octant[2], pair_octant[2]}};
    end
  end

  assign pair_cos = pair_signs[HISTORY][1] ? -16'sd23170 : 16'sd23171;
  assign pair_sin = pair_signs[HISTORY][0] ? -16'sd23170 : 16'sd23171;

  // SINE GENERATOR AND REPLAY
  // The sine generator cannot stop, so the estimator keeps the last five angles it fed
  // and feeds them again before it moves on after a hold.
  logic [HISTORY-1:0][15:0] history;
  logic [15:0]              sine_angle;

  assign sine_angle = replay ? history[HISTORY-1] : angle_register;

  always_ff @(posedge clk) begin
    if (advance || replay) begin
      history <= {history[HISTORY-2:0], sine_angle};
    end
  end

  slrx_sincos u_sincos (
    .clk    (clk),
    .rst_n  (rst_n),
    .angle  (sine_angle),
    .cosine (reference_cos),
    .sine   (reference_sin)
  );

endmodule
