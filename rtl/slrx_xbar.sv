// Crossbar between the unit ports and the eight buffer banks.
module slrx_xbar
  import slrx_pkg::*;
(
  input  logic                             clk,
  input  logic                             process_clk,    // unit-side stages, gated while no job runs
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [NUM_PORTS-1:0]             port_req,
  input  logic [NUM_PORTS-1:0]             port_we,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0] port_addr,
  input  logic [NUM_PORTS-1:0][WORD_W-1:0] port_wdata,
  output logic [NUM_PORTS-1:0]             port_gnt,
  output logic [NUM_PORTS-1:0]             port_rvalid,
  output logic [NUM_PORTS-1:0][WORD_W-1:0] port_rdata,
  output logic                             unit_pending
);

  // Ingress only writes and the demapper only reads. Every other port does both.
  localparam logic [NUM_PORTS-1:0] WRITERS = ~(NUM_PORTS'(1) << PORT_DEMAP);
  localparam logic [NUM_PORTS-1:0] READERS = ~(NUM_PORTS'(1) << PORT_INGRESS);

  // Ingress is port 0, so the readers are the ports above it. The read
  // selects travel four stages, from the grant edge to the edge before the
  // unit-side read register.
  localparam int FIRST_READER = PORT_INGRESS + 1;
  localparam int SELECT_STAGES = XBAR_READ_LATENCY - 1;

  logic [NUM_PORTS-1:0]             blocked;
  logic [NUM_PORTS-1:0]             win [NUM_BANKS];

  logic [NUM_PORTS-1:0]             port_clk;
  logic [NUM_PORTS-1:0]             request_clk;
  logic [7:0]                       request_row [NUM_PORTS];
  logic                             request_write [NUM_PORTS];
  logic [WORD_W-1:0]                request_data [NUM_PORTS];

  logic                             ingress_select [NUM_BANKS];
  logic [NUM_PORTS-1:FIRST_READER]  unit_select [NUM_BANKS];
  logic [NUM_PORTS-1:0]             write_select [NUM_BANKS];
  logic [NUM_PORTS-1:FIRST_READER]  read_select [SELECT_STAGES][NUM_BANKS];
  logic [NUM_PORTS-1:FIRST_READER]  request_read;

  logic [NUM_BANKS-1:0]             bank_access;
  logic [NUM_BANKS-1:0]             bank_capture;
  logic                             channel_write [NUM_BANKS];
  logic [7:0]                       channel_row [NUM_BANKS];
  logic [WORD_W-1:0]                channel_data [NUM_BANKS];
  logic [WORD_W-1:0]                bank_read_data [NUM_BANKS];

  logic [NUM_PORTS-1:0]             return_hit;
  logic [WORD_W-1:0]                return_data [NUM_PORTS];

  // ARBITRATION
  // A port loses only to a lower-numbered port that asks for the same bank,
  // so the grant is a 3-bit compare and an OR over the ports below it.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      blocked[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        if (port_req[q] && bank_of(port_addr[q]) == bank_of(port_addr[p])) begin
          blocked[p] = 1'b1;
        end
      end
    end
  end

  assign port_gnt = port_req & ~blocked;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        win[b][p] = port_gnt[p] && bank_of(port_addr[p]) == 3'(b);
      end
    end
  end

  // PORT CLOCKS
  // Ingress writes while no job runs, so its stages keep the free-running
  // clock. The stages of every other port run on the processing clock.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_clock
    assign port_clk[p] = (p == PORT_INGRESS) ? clk : process_clk;
  end

  // UNIT-SIDE REQUEST STAGE
  // Each port's granted request is held here for one cycle, since the unit
  // moves on to its next request right after the grant. The stage is read
  // only under a write select, so it has no reset. Row and data are kept
  // inverted, so that the inverting output of the unit's port register
  // drives their inputs and the AND-OR into the channel takes the true value
  // from their own inverting outputs.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_request
    slrx_clock_gate u_request_gate (
      .clk         (port_clk[p]),
      .enable      (port_gnt[p]),
      .test_enable (scan_en),
      .gated_clk   (request_clk[p])
    );

    logic [7:0] row_held_n;

    always_ff @(posedge request_clk[p]) begin
      row_held_n <= ~row_of(port_addr[p]);
    end

    assign request_row[p] = ~row_held_n;

    if (WRITERS[p] && READERS[p]) begin : g_direction
      logic write_held;

      always_ff @(posedge request_clk[p]) begin
        write_held <= port_we[p];
      end

      assign request_write[p] = write_held;
    end else begin : g_fixed_direction
      assign request_write[p] = WRITERS[p];
    end

    if (WRITERS[p]) begin : g_data
      logic [WORD_W-1:0] data_held_n;

      always_ff @(posedge request_clk[p]) begin
        data_held_n <= ~port_wdata[p];
      end

      assign request_data[p] = ~data_held_n;
    end else begin : g_no_data
      assign request_data[p] = '0;
    end
  end

  // SELECT PIPELINE
  // One-hot port selects per bank: the write select steers the request stage
  // into the channel, the read select steers the read register back to the
  // unit side. A stage loads only while it or its input is busy.
  for (genvar p = FIRST_READER; p < NUM_PORTS; p++) begin : g_request_read
    assign request_read[p] = ~request_write[p];
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ingress_select[b] <= 1'b0;
      end else begin
        ingress_select[b] <= win[b][PORT_INGRESS];
      end
    end

    always_ff @(posedge process_clk) begin
      if (!rst_n) begin
        unit_select[b] <= '0;
      end else if (|win[b][NUM_PORTS-1:FIRST_READER] || |unit_select[b]) begin
        unit_select[b] <= win[b][NUM_PORTS-1:FIRST_READER];
      end
    end

    assign write_select[b] = {unit_select[b], ingress_select[b]};

    // The first read select is the write select of the reading ports, so it
    // needs no register of its own.
    assign read_select[0][b] = write_select[b][NUM_PORTS-1:FIRST_READER] & request_read;

    for (genvar s = 1; s < SELECT_STAGES; s++) begin : g_stage
      always_ff @(posedge process_clk) begin
        if (!rst_n) begin
          read_select[s][b] <= '0;
        end else if (|read_select[s-1][b] || |read_select[s][b]) begin
          read_select[s][b] <= read_select[s-1][b];
        end
      end
    end

    assign bank_access[b] = |write_select[b];
    assign bank_capture[b] = |read_select[SELECT_STAGES-2][b];
  end

  // CHANNEL REQUEST MULTIPLEXER
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      channel_write[b] = 1'b0;
      channel_row[b] = '0;
      channel_data[b] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        channel_write[b] = channel_write[b] | (write_select[b][p] & request_write[p]);
        channel_row[b] = channel_row[b] | (request_row[p] & {8{write_select[b][p]}});
        channel_data[b] = channel_data[b] | (request_data[p] & {WORD_W{write_select[b][p]}});
      end
    end
  end

  // BANK CHANNELS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_channel
    slrx_xbar_channel u_channel (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .access       (bank_access[b]),
      .read_capture (bank_capture[b]),
      .write        (channel_write[b]),
      .row          (channel_row[b]),
      .write_data   (channel_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // READ RETURN MULTIPLEXER
  // An AND-OR of the eight read registers under registered one-hot selects.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_hit[p] = 1'b0;
      return_data[p] = '0;
    end
    for (int p = FIRST_READER; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        return_hit[p] = return_hit[p] | read_select[SELECT_STAGES-1][b][p];
        return_data[p] = return_data[p] | (bank_read_data[b] & {WORD_W{read_select[SELECT_STAGES-1][b][p]}});
      end
    end
  end

  // UNIT-SIDE READ STAGE
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_return
    if (READERS[p]) begin : g_reader
      logic              read_clk;
      logic              read_valid;
      logic [WORD_W-1:0] read_data_n;

      slrx_clock_gate u_read_gate (
        .clk         (process_clk),
        .enable      (return_hit[p]),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      // The word is kept inverted for the same reason as in the channel. It
      // has no reset and holds from one returning read to the next.
      always_ff @(posedge read_clk) begin
        read_data_n <= ~return_data[p];
      end

      always_ff @(posedge process_clk) begin
        if (!rst_n) begin
          read_valid <= 1'b0;
        end else begin
          read_valid <= return_hit[p];
        end
      end

      assign port_rvalid[p] = read_valid;
      assign port_rdata[p] = ~read_data_n;
    end else begin : g_writer
      assign port_rvalid[p] = 1'b0;
      assign port_rdata[p] = '0;
    end
  end

  // UNIT-SIDE WORK IN FLIGHT
  // The processing clock must run while a unit asks for a bank and until its
  // selects and read registers are empty. After an abort the units are idle
  // but their last reads still travel, so busy alone does not cover this.
  always_comb begin
    unit_pending = |port_req[NUM_PORTS-1:FIRST_READER] | |port_rvalid[NUM_PORTS-1:FIRST_READER];
    for (int b = 0; b < NUM_BANKS; b++) begin
      unit_pending = unit_pending | (|unit_select[b]);
      for (int s = 1; s < SELECT_STAGES; s++) begin
        unit_pending = unit_pending | (|read_select[s][b]);
      end
    end
  end

endmodule
