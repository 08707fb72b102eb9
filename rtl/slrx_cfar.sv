// Delay profile of a PSCCH candidate on the estimator's lanes, and the order-statistic test.
module slrx_cfar
  import slrx_pkg::*;
#(
  parameter int LANE_COUNT = 2                     // lanes of each estimator set, 1 or 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  abort,
  input  logic                                  start,
  input  logic [3:0]                            cfar_rank,
  input  logic [7:0]                            cfar_scale,
  input  logic                                  advance,
  input  logic                                  stream_valid,    // p values of one group
  input  logic [LANE_COUNT-1:0][31:0]           stream_values,
  output logic                                  row_transformed, // pulse: the lanes are free again
  output logic                                  lanes_active,
  output logic [2*LANE_COUNT-1:0][31:0]         lane_sample,
  output logic [2*LANE_COUNT-1:0][16:0]         lane_cos,
  output logic [2*LANE_COUNT-1:0][16:0]         lane_sin,
  input  logic [2*LANE_COUNT-1:0][32:0]         product_real,
  input  logic [2*LANE_COUNT-1:0][32:0]         product_imag,
  output logic                                  done,
  output logic                                  result_valid,
  output logic                                  result_pass,
  output logic [1:0]                            result_shift
);

  localparam int MULTIPLIERS = 2 * LANE_COUNT;
  localparam int GROUPS = 12 / MULTIPLIERS;      // m groups of one pair of bins
  localparam int HALF_GROUPS = 12 / LANE_COUNT;  // stream groups of the first half
  localparam int ACC_W = 36;

  function automatic logic [15:0] round_shift(input logic signed [ACC_W-1:0] value, input int shift);
    logic signed [ACC_W:0] rounded;
    logic signed [ACC_W:0] shifted;
    rounded = (ACC_W+1)'(value) + ((ACC_W+1)'(1) <<< (shift - 1));
    shifted = rounded >>> shift;
    if (shifted > (ACC_W+1)'(32767)) begin
      return 16'h7FFF;
    end else if (shifted < -(ACC_W+1)'(32768)) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  function automatic logic [15:0] half_sum(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = 17'(signed'(a)) + 17'(signed'(b)) + 17'sd1;
    return sum[16:1];
  endfunction

  // TWIDDLES
  // exp(j 2 pi k / 12) in Q1.15 with +1 and -1 exact.
  function automatic logic [3:0] modulo_12(input logic [6:0] value);
    logic [6:0] rest;
    rest = value;
    if (rest >= 7'd48) begin
      rest = rest - 7'd48;
    end
    if (rest >= 7'd24) begin
      rest = rest - 7'd24;
    end
    if (rest >= 7'd12) begin
      rest = rest - 7'd12;
    end
    return rest[3:0];
  endfunction

  function automatic logic [33:0] twiddle(input logic [3:0] index);
    case (index)
      4'd0:    return {17'sd32768, 17'sd0};
      4'd1:    return {17'sd28378, 17'sd16384};
      4'd2:    return {17'sd16384, 17'sd28378};
      4'd3:    return {17'sd0, 17'sd32768};
      4'd4:    return {-17'sd16384, 17'sd28378};
      4'd5:    return {-17'sd28378, 17'sd16384};
      4'd6:    return {-17'sd32768, 17'sd0};
      4'd7:    return {-17'sd28378, -17'sd16384};
      4'd8:    return {-17'sd16384, -17'sd28378};
      4'd9:    return {17'sd0, -17'sd32768};
      4'd10:   return {17'sd16384, -17'sd28378};
      default: return {17'sd28378, -17'sd16384};
    endcase
  endfunction

  // STATES
  typedef enum logic [2:0] {
    PROFILE_STREAM,
    PROFILE_TRANSFORM,
    PROFILE_SELECT,
    PROFILE_FEED,
    PROFILE_SCALE,
    PROFILE_DECIDE,
    PROFILE_DONE
  } profile_state_t;

  profile_state_t state;
  logic [1:0]     rows_done;
  logic [4:0]     stream_count;
  logic [2:0]     slot_pair;                     // bins n and n + 6 of the pair in flight
  logic [2:0]     slot_group;                    // m group, or the square slot
  logic [3:0]     step;


  logic product_slot;
  logic square_slot;

  assign product_slot = state == PROFILE_TRANSFORM && slot_pair != 3'd6 && slot_group != 3'(GROUPS);
  assign square_slot = state == PROFILE_TRANSFORM && slot_pair != 3'd0 && slot_group == 3'(GROUPS);
  assign lanes_active = product_slot || square_slot;

  // FOLDED SAMPLES
  // q(m) enters at the top and leaves at the bottom; the second half adds p(m + 12).
  logic [11:0][31:0] folded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      folded <= '0;
    end else if (state == PROFILE_STREAM && stream_valid) begin
      for (int j = 0; j < 12 - LANE_COUNT; j++) begin
        folded[j] <= folded[j + LANE_COUNT];
      end
      for (int i = 0; i < LANE_COUNT; i++) begin
        if (stream_count < 5'(HALF_GROUPS)) begin
          folded[12 - LANE_COUNT + i] <= stream_values[i];
        end else begin
          folded[12 - LANE_COUNT + i] <= {half_sum(folded[i][31:16], stream_values[i][31:16]),
                                          half_sum(folded[i][15:0], stream_values[i][15:0])};
        end
      end
    end else if (product_slot && advance) begin
      for (int j = 0; j < 12; j++) begin
        folded[j] <= folded[(j + MULTIPLIERS) % 12];
      end
    end
  end

  // LANE OPERANDS
  // Multiplier index takes m = MULTIPLIERS * group + index, so its twiddle is exp(j 2 pi n m / 12).
  logic [MULTIPLIERS-1:0][3:0]  twiddle_index;
  logic [MULTIPLIERS-1:0][33:0] factor;

  always_comb begin
    for (int index = 0; index < MULTIPLIERS; index++) begin
      twiddle_index[index] = modulo_12(7'(slot_pair) * (7'(MULTIPLIERS) * 7'(slot_group) + 7'(index)));
      factor[index] = twiddle(twiddle_index[index]);
    end
  end

  logic [15:0] bin_low_real;
  logic [15:0] bin_low_imag;
  logic [15:0] bin_high_real;
  logic [15:0] bin_high_imag;

  always_comb begin
    lane_sample = '0;
    lane_cos = '0;
    lane_sin = '0;
    for (int index = 0; index < MULTIPLIERS; index++) begin
      if (product_slot) begin
        lane_sample[index] = folded[index];
        lane_cos[index] = factor[index][33:17];
        lane_sin[index] = factor[index][16:0];
      end
    end
    if (square_slot) begin
      lane_sample[0] = {bin_low_imag, bin_low_real};
      lane_cos[0] = 17'(signed'(bin_low_real));
      lane_sin[0] = 17'(signed'(bin_low_imag));
      lane_sample[LANE_COUNT] = {bin_high_imag, bin_high_real};
      lane_cos[LANE_COUNT] = 17'(signed'(bin_high_real));
      lane_sin[LANE_COUNT] = 17'(signed'(bin_high_imag));
    end
  end

  // EVEN AND ODD SUMS
  // m = 2 L c + index, so even multipliers carry the even m. Products come back two
  // cycles after the slot.
  logic                          operand_stage;
  logic                          operand_square;
  logic [2:0]                    operand_group;
  logic                          product_stage;
  logic                          square_stage;
  logic [2:0]                    product_group;
  logic signed [ACC_W-1:0]       even_real;
  logic signed [ACC_W-1:0]       even_imag;
  logic signed [ACC_W-1:0]       odd_real;
  logic signed [ACC_W-1:0]       odd_imag;
  logic signed [ACC_W-1:0]       even_real_next;
  logic signed [ACC_W-1:0]       even_imag_next;
  logic signed [ACC_W-1:0]       odd_real_next;
  logic signed [ACC_W-1:0]       odd_imag_next;
  logic                          combine;

  always_comb begin
    even_real_next = (product_group == 3'd0) ? '0 : even_real;
    even_imag_next = (product_group == 3'd0) ? '0 : even_imag;
    odd_real_next = (product_group == 3'd0) ? '0 : odd_real;
    odd_imag_next = (product_group == 3'd0) ? '0 : odd_imag;
    for (int index = 0; index < MULTIPLIERS; index++) begin
      if (index % 2 == 0) begin
        even_real_next = even_real_next + ACC_W'(signed'(product_real[index]));
        even_imag_next = even_imag_next + ACC_W'(signed'(product_imag[index]));
      end else begin
        odd_real_next = odd_real_next + ACC_W'(signed'(product_real[index]));
        odd_imag_next = odd_imag_next + ACC_W'(signed'(product_imag[index]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      operand_stage <= 1'b0;
      operand_square <= 1'b0;
      operand_group <= '0;
      product_stage <= 1'b0;
      square_stage <= 1'b0;
      product_group <= '0;
      combine <= 1'b0;
      even_real <= '0;
      even_imag <= '0;
      odd_real <= '0;
      odd_imag <= '0;
      bin_low_real <= '0;
      bin_low_imag <= '0;
      bin_high_real <= '0;
      bin_high_imag <= '0;
    end else if (advance) begin
      operand_stage <= product_slot;
      operand_square <= square_slot;
      operand_group <= slot_group;
      product_stage <= operand_stage;
      square_stage <= operand_square;
      product_group <= operand_group;
      combine <= product_stage && product_group == 3'(GROUPS - 1);
      if (product_stage) begin
        even_real <= even_real_next;
        even_imag <= even_imag_next;
        odd_real <= odd_real_next;
        odd_imag <= odd_imag_next;
      end
      if (combine) begin
        bin_low_real <= round_shift(even_real + odd_real, 18);
        bin_low_imag <= round_shift(even_imag + odd_imag, 18);
        bin_high_real <= round_shift(even_real - odd_real, 18);
        bin_high_imag <= round_shift(even_imag - odd_imag, 18);
      end
    end
  end

  // ENERGIES
  // Bins n and n + 6 sit at the heads of two rings of six; a candidate's four rows add up.
  logic [5:0][31:0] energy_low;
  logic [5:0][31:0] energy_high;
  logic [31:0]      square_low;
  logic [31:0]      square_high;

  function automatic logic [31:0] add_saturated(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  assign square_low = product_real[0][31:0];
  assign square_high = product_real[LANE_COUNT][31:0];

  // SELECTION, ORDER STATISTIC AND THRESHOLD
  logic [3:0]       best_bin;
  logic [31:0]      best_energy;
  logic [3:0]       feed_bin;
  logic             guarded;
  logic [8:0][31:0] cells;
  logic [31:0]      statistic;
  logic [31:0]      statistic_register;
  logic [3:0]       order;
  logic [39:0]      threshold;
  logic [7:0]       scale_bits;

  assign feed_bin = step;
  assign guarded = feed_bin == best_bin
                   || feed_bin == ((best_bin == 4'd0) ? 4'd11 : best_bin - 4'd1)
                   || feed_bin == ((best_bin == 4'd11) ? 4'd0 : best_bin + 4'd1);
  assign order = (cfar_rank == 4'd0) ? 4'd1 : (cfar_rank > 4'd9) ? 4'd9 : cfar_rank;
  always_comb begin
    statistic = cells[0];
    for (int i = 1; i < 9; i++) begin
      if (order == 4'(i + 1)) begin
        statistic = cells[i];
      end
    end
  end

  slrx_cfar_sorter #(
    .CELLS (9),
    .WIDTH (32)
  ) u_sorter (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (start),
    .insert (state == PROFILE_FEED && !guarded),
    .value  (energy_low[0]),
    .cells  (cells)
  );

  // RESULT
  // The outcome holds until the next test decides, through aborts too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pass <= 1'b0;
      result_shift <= '0;
    end else if (state == PROFILE_DECIDE && !abort && !start) begin
      result_pass <= {4'd0, best_energy, 4'd0} > threshold;
      result_shift <= 2'(best_bin / 4'd3);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= PROFILE_STREAM;
      rows_done <= '0;
      stream_count <= '0;
      slot_pair <= '0;
      slot_group <= '0;
      step <= '0;
      energy_low <= '0;
      energy_high <= '0;
      best_bin <= '0;
      best_energy <= '0;
      threshold <= '0;
      scale_bits <= '0;
      statistic_register <= '0;
      row_transformed <= 1'b0;
      done <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      row_transformed <= 1'b0;
      result_valid <= 1'b0;
      done <= 1'b0;

      if (start) begin
        state <= PROFILE_STREAM;
        rows_done <= '0;
        stream_count <= '0;
        energy_low <= '0;
        energy_high <= '0;
      end else begin
        if (square_stage && advance) begin
          energy_low <= {add_saturated(energy_low[0], square_low), energy_low[5:1]};
          energy_high <= {add_saturated(energy_high[0], square_high), energy_high[5:1]};
        end

        case (state)
          PROFILE_STREAM: begin
            if (stream_valid) begin
              stream_count <= stream_count + 5'd1;
              if (stream_count == 5'(2 * HALF_GROUPS - 1)) begin
                stream_count <= '0;
                state <= PROFILE_TRANSFORM;
                slot_pair <= '0;
                slot_group <= '0;
              end
            end
          end

          PROFILE_TRANSFORM: begin
            if (advance) begin
              if (slot_group == 3'(GROUPS)) begin
                slot_group <= '0;
                slot_pair <= slot_pair + 3'd1;
              end else begin
                slot_group <= slot_group + 3'd1;
              end
              if (slot_pair == 3'd6 && slot_group == 3'(GROUPS)) begin
                row_transformed <= 1'b1;
                rows_done <= rows_done + 2'd1;
                state <= (rows_done == 2'd3) ? PROFILE_SELECT : PROFILE_STREAM;
                step <= '0;
              end
            end
          end

          // the last square lands two cycles after the last slot
          PROFILE_SELECT: begin
            step <= step + 4'd1;
            case (step)
              4'd2: begin
                best_bin <= (energy_low[3] > energy_low[0]) ? 4'd3 : 4'd0;
                best_energy <= (energy_low[3] > energy_low[0]) ? energy_low[3] : energy_low[0];
              end
              4'd3: begin
                if (energy_high[0] > best_energy) begin
                  best_bin <= 4'd6;
                  best_energy <= energy_high[0];
                end
              end
              4'd4: begin
                if (energy_high[3] > best_energy) begin
                  best_bin <= 4'd9;
                  best_energy <= energy_high[3];
                end
                state <= PROFILE_FEED;
                step <= '0;
              end
              default: ;
            endcase
          end

          // bin n sits at the head of the low ring in feed step n
          PROFILE_FEED: begin
            step <= step + 4'd1;
            energy_low <= {energy_high[0], energy_low[5:1]};
            energy_high <= {energy_low[0], energy_high[5:1]};
            if (step == 4'd11) begin
              state <= PROFILE_SCALE;
              step <= '0;
            end
          end

          // the sorter holds its last value from the first cycle here on
          PROFILE_SCALE: begin
            step <= step + 4'd1;
            if (step == 4'd0) begin
              statistic_register <= statistic;
              threshold <= '0;
              scale_bits <= cfar_scale;
            end else begin
              threshold <= {threshold[38:0], 1'b0} + (scale_bits[7] ? 40'(statistic_register) : 40'd0);
              scale_bits <= {scale_bits[6:0], 1'b0};
              if (step == 4'd8) begin
                state <= PROFILE_DECIDE;
              end
            end
          end

          PROFILE_DECIDE: begin
            result_valid <= 1'b1;
            done <= 1'b1;
            state <= PROFILE_DONE;
          end

          default: ;
        endcase
      end
    end
  end

endmodule
