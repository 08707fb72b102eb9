// Delay profile of a PSCCH candidate on the estimator's two lanes, and the order-statistic test.
module slrx_cfar
  import slrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             abort,
  input  logic             start,
  input  logic [3:0]       cfar_rank,
  input  logic [7:0]       cfar_scale,
  input  logic             advance,
  input  logic             stream_valid,    // p(2j) from lane 0 and p(2j + 1) from lane 1
  input  logic [1:0][31:0] stream_values,
  output logic             store_write,     // folded samples kept in the lanes' output words
  output logic [2:0]       store_index,
  output logic [1:0][31:0] store_values,
  input  logic [1:0][31:0] stored,          // output word slot store_index of each lane
  output logic             row_transformed, // pulse: the lanes are free seven steps on
  output logic             lanes_active,
  output logic [1:0][31:0] lane_sample,
  output logic [1:0][16:0] lane_cos,
  output logic [1:0][15:0] lane_sin,
  input  logic [1:0][32:0] product_real,
  input  logic [1:0][32:0] product_imag,
  output logic             done,
  output logic             result_valid,
  output logic             result_pass,
  output logic [1:0]       result_shift,
  output logic [31:0]      result_energy    // E(n*), the candidate's strength
);

  localparam int ACC_W = 34;                       // a sum of six products; bins take one bit more
  localparam int SLOTS = 7;                        // a pair of bins: six products and a square
  localparam int SQUARE_SLOT = 2;

  function automatic logic [15:0] half_sum(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = 17'(signed'(a)) + 17'(signed'(b)) + 17'sd1;
    return sum[16:1];
  endfunction

  function automatic logic [15:0] bin_value(input logic signed [ACC_W:0] value);
    logic signed [ACC_W-17:0] shifted;
    shifted = value[ACC_W:17];
    if (shifted > (ACC_W-16)'(32767)) begin
      return 16'h7FFF;
    end else if (shifted < -(ACC_W-16)'(32768)) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  function automatic logic [31:0] add_saturated(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // TWIDDLES
  // Half of exp(j 2 pi k / 12) in Q1.15. Every full twiddle is even, so the halves are
  // exact and the bins shift by 17 in place of 18.
  function automatic logic [3:0] modulo_12(input logic [5:0] value);
    logic [5:0] rest;
    rest = value;
    if (rest >= 6'd48) begin
      rest = rest - 6'd48;
    end
    if (rest >= 6'd24) begin
      rest = rest - 6'd24;
    end
    if (rest >= 6'd12) begin
      rest = rest - 6'd12;
    end
    return rest[3:0];
  endfunction

  function automatic logic [31:0] twiddle(input logic [3:0] index);
    case (index)
      4'd0:    return {16'sd16384, 16'sd0};
      4'd1:    return {16'sd14189, 16'sd8192};
      4'd2:    return {16'sd8192, 16'sd14189};
      4'd3:    return {16'sd0, 16'sd16384};
      4'd4:    return {-16'sd8192, 16'sd14189};
      4'd5:    return {-16'sd14189, 16'sd8192};
      4'd6:    return {-16'sd16384, 16'sd0};
      4'd7:    return {-16'sd14189, -16'sd8192};
      4'd8:    return {-16'sd8192, -16'sd14189};
      4'd9:    return {16'sd0, -16'sd16384};
      4'd10:   return {16'sd8192, -16'sd14189};
      default: return {16'sd14189, -16'sd8192};
    endcase
  endfunction

  // STATES
  typedef enum logic [2:0] {
    PROFILE_STREAM,
    PROFILE_TRANSFORM,
    PROFILE_SELECT,
    PROFILE_COUNT,
    PROFILE_DECIDE,
    PROFILE_DONE
  } profile_state_t;

  profile_state_t state;
  logic [1:0]     rows_done;
  logic [3:0]     stream_count;
  logic [2:0]     slot_pair;                       // bins n and n + 6 of the products in flight
  logic [2:0]     slot_position;                   // 0 to 6 within the pair
  logic [3:0]     step;

  logic       product_slot;
  logic       square_slot;
  logic       count_slot;
  logic [2:0] product_index;                       // m / 2

  assign product_slot = state == PROFILE_TRANSFORM && slot_pair != 3'd6
                        && slot_position != 3'(SQUARE_SLOT);
  assign square_slot = state == PROFILE_TRANSFORM && slot_pair != 3'd0
                       && slot_position == 3'(SQUARE_SLOT);
  assign product_index = (slot_position > 3'(SQUARE_SLOT)) ? slot_position - 3'd1 : slot_position;

  // FOLDED SAMPLES
  // Lane a keeps p(2j + a) in slot j of its output word, for j = 0 to 5. The second half
  // of a row replaces each by q(m) = narrow(p(m) + p(m + 12), 1), which the transform
  // reads back in the order of m.
  logic second_half;

  assign second_half = stream_count >= 4'd6;
  assign store_write = state == PROFILE_STREAM && stream_valid;
  assign store_index = (state == PROFILE_STREAM) ? (second_half ? 3'(stream_count - 4'd6) : stream_count[2:0])
                                                 : product_index;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (second_half) begin
        store_values[a] = {half_sum(stored[a][31:16], stream_values[a][31:16]),
                           half_sum(stored[a][15:0], stream_values[a][15:0])};
      end else begin
        store_values[a] = stream_values[a];
      end
    end
  end

  // BIN SUMS
  // Lane 0 carries the even m and lane 1 the odd m, and each sum of six products stays
  // apart. Bin n is then the even sum plus the odd one and bin n + 6 the even less the
  // odd. The even sums start from the rounding constant 2^16, so a bin is the sum
  // shifted by 17 and saturated. Products come back two cycles after their slot.
  logic                    operand_product;
  logic                    operand_square;
  logic                    operand_first;
  logic                    operand_first_row;
  logic                    product_stage;
  logic                    square_stage;
  logic                    product_first;
  logic                    first_row;              // with square_stage
  logic signed [ACC_W-1:0] even_real;
  logic signed [ACC_W-1:0] even_imag;
  logic signed [ACC_W-1:0] odd_real;
  logic signed [ACC_W-1:0] odd_imag;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      operand_product <= 1'b0;
      operand_square <= 1'b0;
      product_stage <= 1'b0;
      square_stage <= 1'b0;
    end else if (advance) begin
      operand_product <= product_slot;
      operand_square <= square_slot;
      product_stage <= operand_product;
      square_stage <= operand_square;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      operand_first <= product_index == 3'd0;
      product_first <= operand_first;
      operand_first_row <= rows_done == 2'd0;
      first_row <= operand_first_row;
      if (product_stage) begin
        even_real <= (product_first ? ACC_W'(65536) : even_real) + ACC_W'(signed'(product_real[0]));
        even_imag <= (product_first ? ACC_W'(65536) : even_imag) + ACC_W'(signed'(product_imag[0]));
        odd_real <= (product_first ? '0 : odd_real) + ACC_W'(signed'(product_real[1]));
        odd_imag <= (product_first ? '0 : odd_imag) + ACC_W'(signed'(product_imag[1]));
      end
    end
  end

  // A pair's last product lands in the sums just before its square slot, and the next
  // pair's first product replaces them at the end of that slot.
  logic [15:0] bin_low_real;
  logic [15:0] bin_low_imag;
  logic [15:0] bin_high_real;
  logic [15:0] bin_high_imag;

  assign bin_low_real = bin_value((ACC_W+1)'(even_real) + (ACC_W+1)'(odd_real));
  assign bin_low_imag = bin_value((ACC_W+1)'(even_imag) + (ACC_W+1)'(odd_imag));
  assign bin_high_real = bin_value((ACC_W+1)'(even_real) - (ACC_W+1)'(odd_real));
  assign bin_high_imag = bin_value((ACC_W+1)'(even_imag) - (ACC_W+1)'(odd_imag));

  // ENERGIES
  // Bank 0 holds E(0) to E(5) and bank 1 E(6) to E(11). The squares of a pair come in
  // order of n and add into entry n of both banks; the first row's enter in place of a
  // sum, so the banks need no clear.
  logic [1:0][5:0][31:0] energy;
  logic [2:0]            square_count;
  logic [1:0][31:0]      energy_entry;
  logic [1:0][31:0]      energy_sum;
  logic [2:0]            energy_index;
  logic                  read_bank;
  logic [2:0]            read_index;
  logic [3:0]            read_bin;
  logic [31:0]           bin_energy;

  assign energy_index = square_stage ? square_count : read_index;
  assign read_bin = {1'b0, read_index} + (read_bank ? 4'd6 : 4'd0);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      energy_entry[b] = energy[b][energy_index];
      energy_sum[b] = add_saturated(first_row ? '0 : energy_entry[b], product_real[b][31:0]);
    end
  end

  assign bin_energy = energy_entry[read_bank];

  always_ff @(posedge clk) begin
    if (advance && square_stage) begin
      for (int b = 0; b < 2; b++) begin
        energy[b][square_count] <= energy_sum[b];
      end
    end
  end

  // SELECTION AND ORDER STATISTIC
  // The rank-th smallest reference cell OS passes 16 E(n*) > OS scale exactly when at
  // least rank cells c have c scale < 16 E(n*), so the cells are counted, not sorted.
  logic [3:0]  best_bin;
  logic [31:0] best_energy;
  logic        guarded;
  logic [3:0]  order;
  logic        operand_count;
  logic        count_stage;
  logic [3:0]  below;
  logic [40:0] scaled_cell;

  assign guarded = step == best_bin
                   || step == ((best_bin == 4'd0) ? 4'd11 : best_bin - 4'd1)
                   || step == ((best_bin == 4'd11) ? 4'd0 : best_bin + 4'd1);
  assign order = (cfar_rank == 4'd0) ? 4'd1 : (cfar_rank > 4'd9) ? 4'd9 : cfar_rank;
  assign count_slot = state == PROFILE_COUNT && step < 4'd12 && !guarded;
  assign lanes_active = product_slot || square_slot || count_slot;
  assign scaled_cell = {product_real[1][24:0], 16'd0} + 41'(product_real[0][23:0]);

  // LANE OPERANDS
  // Lane a takes m = 2 i + a for the pair of bins n and n + 6, so its twiddle is
  // exp(j 2 pi n m / 12). Squares take a bin as sample and reference. A count puts the
  // scale against the two halves of a cell.
  logic [1:0][3:0]  twiddle_index;
  logic [1:0][31:0] factor;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      twiddle_index[index] = modulo_12(6'(slot_pair) * (6'd2 * 6'(product_index) + 6'(index)));
      factor[index] = twiddle(twiddle_index[index]);
    end
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      lane_sample[index] = stored[index];
      lane_cos[index] = 17'(signed'(factor[index][31:16]));
      lane_sin[index] = factor[index][15:0];
    end
    if (square_slot) begin
      lane_sample[0] = {bin_low_imag, bin_low_real};
      lane_cos[0] = 17'(signed'(bin_low_real));
      lane_sin[0] = bin_low_imag;
      lane_sample[1] = {bin_high_imag, bin_high_real};
      lane_cos[1] = 17'(signed'(bin_high_real));
      lane_sin[1] = bin_high_imag;
    end else if (state == PROFILE_COUNT) begin
      lane_sample[0] = {24'd0, cfar_scale};
      lane_cos[0] = {1'b0, bin_energy[15:0]};
      lane_sin[0] = '0;
      lane_sample[1] = {24'd0, cfar_scale};
      lane_cos[1] = {1'b0, bin_energy[31:16]};
      lane_sin[1] = '0;
    end
  end

  // RESULT
  // The outcome holds until the next test decides, through aborts too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pass <= 1'b0;
      result_shift <= '0;
    end else if (state == PROFILE_DECIDE && !abort && !start) begin
      result_pass <= below >= order;
      result_shift <= 2'(best_bin / 4'd3);
    end
  end

  // The best energy holds from the selection until the next test selects, so it is
  // valid with result_valid and needs no register of its own.
  assign result_energy = best_energy;

  // the first of equal energies is kept
  always_ff @(posedge clk) begin
    if (state == PROFILE_SELECT && advance) begin
      if (step == 4'd2) begin
        best_bin <= '0;
        best_energy <= bin_energy;
      end else if (step > 4'd2 && bin_energy > best_energy) begin
        best_bin <= read_bin;
        best_energy <= bin_energy;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= PROFILE_STREAM;
      rows_done <= '0;
      stream_count <= '0;
      slot_pair <= '0;
      slot_position <= '0;
      square_count <= '0;
      step <= '0;
      read_bank <= 1'b0;
      read_index <= '0;
      operand_count <= 1'b0;
      count_stage <= 1'b0;
      below <= '0;
      row_transformed <= 1'b0;
      done <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      row_transformed <= 1'b0;
      result_valid <= 1'b0;
      done <= 1'b0;
      if (advance) begin
        operand_count <= count_slot;
        count_stage <= operand_count;
        if (square_stage) begin
          square_count <= (square_count == 3'd5) ? 3'd0 : square_count + 3'd1;
        end
      end

      if (start) begin
        state <= PROFILE_STREAM;
        rows_done <= '0;
        stream_count <= '0;
        square_count <= '0;
        operand_count <= 1'b0;
        count_stage <= 1'b0;
      end else begin
        case (state)
          PROFILE_STREAM: begin
            if (stream_valid) begin
              stream_count <= stream_count + 4'd1;
              if (stream_count == 4'd11) begin
                stream_count <= '0;
                state <= PROFILE_TRANSFORM;
                slot_pair <= '0;
                slot_position <= '0;
              end
            end
          end

          // The release lets the next row's first group reach the lanes in the slot after
          // the square of the last pair.
          PROFILE_TRANSFORM: begin
            if (advance) begin
              if (slot_position == 3'(SLOTS - 1)) begin
                slot_position <= '0;
                slot_pair <= slot_pair + 3'd1;
              end else begin
                slot_position <= slot_position + 3'd1;
              end
              if (slot_pair == 3'd5 && slot_position == 3'(SQUARE_SLOT) && rows_done != 2'd3) begin
                row_transformed <= 1'b1;
              end
              if (slot_pair == 3'd6 && slot_position == 3'(SQUARE_SLOT)) begin
                rows_done <= rows_done + 2'd1;
                state <= (rows_done == 2'd3) ? PROFILE_SELECT : PROFILE_STREAM;
                step <= '0;
                read_bank <= 1'b0;
                read_index <= '0;
              end
            end
          end

          // The last squares land two cycles after the last slot. E(0), E(3), E(6) and
          // E(9) are read in steps 2 to 5.
          PROFILE_SELECT: begin
            if (advance) begin
              step <= step + 4'd1;
              if (step >= 4'd2) begin
                read_bank <= read_bank ^ (read_index == 3'd3);
                read_index <= read_index ^ 3'd3;
              end
              if (step == 4'd5) begin
                state <= PROFILE_COUNT;
                step <= '0;
                below <= '0;
                read_bank <= 1'b0;
                read_index <= '0;
              end
            end
          end

          // bin n is read in count step n, and its products come back in step n + 2
          PROFILE_COUNT: begin
            if (advance) begin
              if (step != 4'd14) begin
                step <= step + 4'd1;
              end else begin
                state <= PROFILE_DECIDE;
              end
              read_bank <= read_bank ^ (read_index == 3'd5);
              read_index <= (read_index == 3'd5) ? 3'd0 : read_index + 3'd1;
              if (count_stage && scaled_cell < {5'd0, best_energy, 4'd0}) begin
                below <= below + 4'd1;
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
