// Sink of the FFT stream: symbol count, packing into buffer words and the symbol 0 and 1 powers.
module slrx_ingress
  import slrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [63:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tuser,

  output logic              mem_req,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [WORD_W-1:0] mem_wdata,
  input  logic              mem_gnt,       // always granted

  output logic              subframe_start,
  output logic              symbol_done,
  output logic [3:0]        symbol_index,
  output logic              framing_error,
  output logic              power_valid,
  output logic [47:0]       power0_ant0,
  output logic [47:0]       power0_ant1,
  output logic [47:0]       power1_ant0,
  output logic [47:0]       power1_ant1
);

  localparam int LAST_SUBCARRIER = SUBCARRIERS - 1;
  localparam int SYMBOL_STRIDE = 2 * WORDS_PER_SYMBOL;
  localparam int DONE_DELAY = 3;                      // close to the edge after the antenna-1 grant
  localparam int SUM_W = 41;                          // 600 beats of at most 2^31 each
  localparam int GROUP_W = 35;                        // 8 beats of at most 2^31 each

  // INPUT REGISTER
  logic        ready;                                 // drives s_axis_tready
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_user;

  // POSITION
  logic              active;                          // a subframe start has been seen
  logic [3:0]        symbol;                          // 13 for every symbol beyond the last
  logic [9:0]        subcarrier;                      // 601 for every beat beyond the 601st
  logic [ADDR_W-1:0] symbol_base;

  logic              beat_taken;
  logic [3:0]        beat_symbol;
  logic [9:0]        beat_subcarrier;
  logic [ADDR_W-1:0] beat_base;
  logic              beat_in_subframe;
  logic              beat_stored;
  logic              group_complete;
  logic              symbol_close;
  logic              early_last;
  logic              overrun;
  logic              extra_symbol;

  // PACKING
  logic [SAMPLE_W-1:0] first_ant0;                    // slot 0 of antenna 0
  logic [SAMPLE_W-1:0] pack_ant1 [SAMPLES_PER_WORD];
  logic                second_word;

  // POWER
  // Antenna a of a beat has I in component 2a and Q in 2a + 1.
  logic               partial_add0;
  logic               partial_add1;
  logic               partial_clear;
  logic               partial_first;                 // slot 0 of its group
  logic               partial_last;                  // slot 7 of its group
  logic [15:0]        partial_high [2];              // high bytes squared, I and Q summed
  logic signed [17:0] partial_cross [2];             // high byte times low byte, summed
  logic [16:0]        partial_low [2];               // low bytes squared, summed
  logic               energy_add0;
  logic               energy_add1;
  logic               energy_clear;
  logic               energy_last;
  logic [GROUP_W-1:0] energy [2];                    // the group's beats so far
  logic [SUM_W-1:0]   sum0_ant0;
  logic [SUM_W-1:0]   sum0_ant1;
  logic [SUM_W-1:0]   sum1_ant0;
  logic [SUM_W-1:0]   sum1_ant1;

  // SYMBOL DONE
  logic [DONE_DELAY-2:0] close_delay;
  logic [3:0]            close_symbol [DONE_DELAY-1];

  // The ready comes from a register, so no path runs from the reset
  // synchronizer to the port. It rises one cycle after the release and falls
  // at the first edge of a reset, and only beats it has shown are taken.
  assign s_axis_tready = ready;

  assign mem_we = mem_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_user <= 1'b0;
      subframe_start <= 1'b0;
    end else begin
      ready <= 1'b1;
      beat_valid <= s_axis_tvalid && ready;
      beat_last <= s_axis_tlast;
      beat_user <= s_axis_tuser;
      subframe_start <= s_axis_tvalid && ready && s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      beat_data <= s_axis_tdata;
    end
  end

  // BEAT POSITION
  // A subframe start puts its beat at subcarrier 0 of symbol 0, whatever
  // came before.
  assign beat_taken = beat_valid && (active || beat_user);
  assign beat_symbol = beat_user ? 4'd0 : symbol;
  assign beat_subcarrier = beat_user ? 10'd0 : subcarrier;
  assign beat_base = beat_user ? '0 : symbol_base;
  assign beat_in_subframe = beat_symbol < 4'(NUM_SYMBOLS);

  assign beat_stored = beat_taken && beat_in_subframe && beat_subcarrier < 10'(SUBCARRIERS);
  assign group_complete = beat_stored && beat_subcarrier[2:0] == 3'd7;
  assign symbol_close = beat_taken && beat_in_subframe && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      symbol <= '0;
      subcarrier <= '0;
      symbol_base <= '0;
    end else if (beat_taken) begin
      active <= 1'b1;
      if (beat_last) begin
        subcarrier <= '0;
        if (beat_in_subframe) begin
          symbol <= beat_symbol + 4'd1;
          symbol_base <= beat_base + ADDR_W'(SYMBOL_STRIDE);
        end else begin
          symbol <= beat_symbol;
          symbol_base <= beat_base;
        end
      end else begin
        symbol <= beat_symbol;
        symbol_base <= beat_base;
        if (beat_subcarrier == 10'(SUBCARRIERS + 1)) begin
          subcarrier <= beat_subcarrier;
        end else begin
          subcarrier <= beat_subcarrier + 10'd1;
        end
      end
    end
  end

  // FRAMING ERRORS
  // One error for a tlast before subcarrier 599, one for the first beat past
  // 600 in a symbol, and one for the first beat of every symbol past 13.
  assign early_last = beat_in_subframe && beat_last && beat_subcarrier < 10'(LAST_SUBCARRIER);
  assign overrun = beat_in_subframe && beat_subcarrier == 10'(SUBCARRIERS);
  assign extra_symbol = !beat_in_subframe && beat_subcarrier == 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= beat_taken && (early_last || overrun || extra_symbol);
    end
  end

  // PACKING
  // Antenna 0 is packed straight into the write register. Slots 1 to 6 of a
  // group arrive after both words of the group before have gone out, slot 7
  // comes with the completing beat, and only slot 0 needs a register of its
  // own, since it arrives while the antenna-1 word is being loaded. Antenna 1
  // keeps all eight slots, because its word is written one cycle after
  // antenna 0, while the next beat already fills slot 0.
  always_ff @(posedge clk) begin
    if (beat_stored && beat_subcarrier[2:0] == 3'd0) begin
      first_ant0 <= beat_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_stored) begin
      for (int slot = 0; slot < SAMPLES_PER_WORD; slot++) begin
        if (beat_subcarrier[2:0] == 3'(slot)) begin
          pack_ant1[slot] <= beat_data[63:32];
        end
      end
    end
  end

  // WORD WRITES
  // A group writes antenna 0 in the next cycle and antenna 1 in the one after.
  // Groups are at least eight beats apart, so the two never overlap. The
  // address and the word are read only with the request, so they have no
  // reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      second_word <= 1'b0;
    end else begin
      mem_req <= group_complete || second_word;
      second_word <= group_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (group_complete) begin
      mem_addr <= beat_base + ADDR_W'(beat_subcarrier[9:3]);
    end else if (second_word) begin
      mem_addr <= mem_addr + ADDR_W'(WORDS_PER_SYMBOL);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SAMPLES_PER_WORD; slot++) begin
      if (second_word) begin
        mem_wdata[SAMPLE_W*slot +: SAMPLE_W] <= pack_ant1[slot];
      end else if (group_complete && slot == 0) begin
        mem_wdata[SAMPLE_W*slot +: SAMPLE_W] <= first_ant0;
      end else if (beat_stored && beat_subcarrier[2:0] == 3'(slot) && slot != 0) begin
        mem_wdata[SAMPLE_W*slot +: SAMPLE_W] <= beat_data[31:0];
      end
    end
  end

  // SYMBOL DONE
  // Every close is reported at the same distance, after the grant of the
  // antenna-1 word that a closing group would write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_delay <= '0;
      symbol_done <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      close_delay <= {close_delay[DONE_DELAY-3:0], symbol_close};
      symbol_done <= close_delay[DONE_DELAY-2];
      power_valid <= close_delay[DONE_DELAY-2] && close_symbol[DONE_DELAY-2] == 4'd1;
    end
  end

  // The symbol numbers are read only with their pulses, so they have no reset.
  always_ff @(posedge clk) begin
    if (symbol_close) begin
      close_symbol[0] <= beat_symbol;
    end
    for (int stage = 1; stage < DONE_DELAY - 1; stage++) begin
      if (close_delay[stage-1]) begin
        close_symbol[stage] <= close_symbol[stage-1];
      end
    end
    if (close_delay[DONE_DELAY-2]) begin
      symbol_index <= close_symbol[DONE_DELAY-2];
    end
  end

  // SQUARES
  // Each 16-bit square is split into three 8-bit products of the high signed
  // byte and the low unsigned byte. The first stage adds the products of I
  // and Q of one antenna kind by kind, the second weights and adds the three
  // sums into the energy of the antenna's group, which starts afresh at slot 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_add0 <= 1'b0;
      partial_add1 <= 1'b0;
      partial_clear <= 1'b0;
      energy_add0 <= 1'b0;
      energy_add1 <= 1'b0;
      energy_clear <= 1'b0;
      energy_last <= 1'b0;
    end else begin
      partial_add0 <= beat_stored && beat_symbol == 4'd0;
      partial_add1 <= beat_stored && beat_symbol == 4'd1;
      partial_clear <= beat_taken && beat_user;
      energy_add0 <= partial_add0;
      energy_add1 <= partial_add1;
      energy_clear <= partial_clear;
      energy_last <= (partial_add0 || partial_add1) && partial_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_stored && beat_symbol < 4'd2) begin
      partial_first <= beat_subcarrier[2:0] == 3'd0;
      partial_last <= beat_subcarrier[2:0] == 3'd7;
      for (int a = 0; a < 2; a++) begin
        partial_high[a] <= 16'($signed(beat_data[32*a+8 +: 8]) * $signed(beat_data[32*a+8 +: 8]))
          + 16'($signed(beat_data[32*a+24 +: 8]) * $signed(beat_data[32*a+24 +: 8]));
        partial_cross[a] <= 18'($signed(beat_data[32*a+8 +: 8]) * $signed({1'b0, beat_data[32*a +: 8]}))
          + 18'($signed(beat_data[32*a+24 +: 8]) * $signed({1'b0, beat_data[32*a+16 +: 8]}));
        partial_low[a] <= 17'(beat_data[32*a +: 8] * beat_data[32*a +: 8])
          + 17'(beat_data[32*a+16 +: 8] * beat_data[32*a+16 +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (partial_add0 || partial_add1) begin
      for (int a = 0; a < 2; a++) begin
        energy[a] <= (partial_first ? '0 : energy[a]) + GROUP_W'({partial_high[a], 16'd0})
          + {{(GROUP_W-27){partial_cross[a][17]}}, partial_cross[a], 9'd0} + GROUP_W'({15'd0, partial_low[a]});
      end
    end
  end

  // POWER SUMS
  // A group's energy adds in with its last beat, when the group is written,
  // so the beats of a group that an early tlast leaves open add nothing. A
  // subframe start clears both sums. The last group of symbol 1 adds in at
  // the edge that raises power_valid.
  // Every beat before the first start after a reset is dropped, so the sums
  // are cleared before their first use and need no reset.
  always_ff @(posedge clk) begin
    if (energy_clear || energy_add0) begin
      sum0_ant0 <= (energy_clear ? '0 : sum0_ant0) + (energy_add0 && energy_last ? SUM_W'(energy[0]) : '0);
      sum0_ant1 <= (energy_clear ? '0 : sum0_ant1) + (energy_add0 && energy_last ? SUM_W'(energy[1]) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (energy_clear || energy_add1) begin
      sum1_ant0 <= (energy_clear ? '0 : sum1_ant0) + (energy_add1 && energy_last ? SUM_W'(energy[0]) : '0);
      sum1_ant1 <= (energy_clear ? '0 : sum1_ant1) + (energy_add1 && energy_last ? SUM_W'(energy[1]) : '0);
    end
  end

  assign power0_ant0 = 48'(sum0_ant0);
  assign power0_ant1 = 48'(sum0_ant1);
  assign power1_ant0 = 48'(sum1_ant0);
  assign power1_ant1 = 48'(sum1_ant1);

endmodule
