// AXI4-Lite register file on cfg_clk: configuration, commit, status, interrupts and counters.
module slrx_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,             // synchronized core reset

  // AXI4-LITE SLAVE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // CONFIGURATION
  output logic [6:0]  pool_first_prb,
  output logic [5:0]  pool_subchannel_size,
  output logic [3:0]  pool_subchannels,
  output logic [9:0]  candidates,
  output logic [3:0]  cfar_rank,
  output logic [7:0]  cfar_scale,
  output logic [3:0]  mrc_shift,
  output logic [3:0]  pscch_llr_shift,
  output logic [3:0]  llr_shift,
  output logic [3:0]  symbol0_weight,
  output logic [3:0]  subframe_number,
  output logic        commit_toggle,          // flips at every write of 1 to COMMIT

  // CORE STATUS
  input  logic        commit_done_toggle,     // pending while it differs from commit_toggle
  input  logic [3:0]  event_toggle,           // one flip per event of each IRQ_STATUS bit
  input  logic        status_busy,
  input  logic [3:0]  status_subframe_number,
  input  logic [15:0] count_subframes,
  input  logic [15:0] count_cfar_passes,
  input  logic [15:0] count_sci_ok,
  input  logic [15:0] count_sci_failed,
  input  logic [15:0] count_aborts,
  input  logic [15:0] count_framing_errors,
  input  logic [15:0] count_pssch_overlaps
);

  // REGISTER MAP
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_COMMIT = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_POOL = 10'h008;
  localparam logic [9:0] WORD_CANDIDATES = 10'h009;
  localparam logic [9:0] WORD_CFAR = 10'h00A;
  localparam logic [9:0] WORD_SCALING = 10'h00B;
  localparam logic [9:0] WORD_SUBFRAME = 10'h00C;
  localparam logic [9:0] WORD_SUBFRAMES = 10'h010;
  localparam logic [9:0] WORD_CFAR_PASSES = 10'h011;
  localparam logic [9:0] WORD_SCI_OK = 10'h012;
  localparam logic [9:0] WORD_SCI_FAILED = 10'h013;
  localparam logic [9:0] WORD_ABORTS = 10'h014;
  localparam logic [9:0] WORD_FRAMING_ERRORS = 10'h015;
  localparam logic [9:0] WORD_PSSCH_OVERLAPS = 10'h016;

  localparam logic [31:0] BLOCK_ID = 32'h534C_5258;

  // AXI STATE
  logic        released;               // low in the first cycle after a reset
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        arready;
  logic        rvalid;
  logic        address_held;
  logic [9:0]  write_word;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_held;
  logic [9:0]  read_word;
  logic        write_now;
  logic        read_now;
  logic [31:0] read_value;

  // INTERRUPTS
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  event_seen;
  logic [3:0]  event_new;
  logic [3:0]  irq_clear;
  logic        commit_pending;

  // HANDSHAKE OUTPUTS
  // Every ready and valid is a register of its own, so no path runs from the
  // reset synchronizer to a port. All are low from the first edge of a reset,
  // and the readies rise one cycle after its release.
  assign s_axil_awready = awready;
  assign s_axil_wready = wready;
  assign s_axil_bvalid = bvalid;
  assign s_axil_arready = arready;
  assign s_axil_rvalid = rvalid;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // WRITE CHANNELS
  // Address and data are held until both are in. The write takes effect at
  // the next edge, and the slave takes nothing more until the response is
  // accepted.
  assign write_now = address_held && data_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else if (!released) begin
      awready <= 1'b1;
      wready <= 1'b1;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        awready <= 1'b0;
        address_held <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        wready <= 1'b0;
        data_held <= 1'b1;
      end
      if (write_now) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        bvalid <= 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        bvalid <= 1'b0;
        awready <= 1'b1;
        wready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (s_axil_awvalid && s_axil_awready) begin
      write_word <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data <= '0;
      write_strobe <= '0;
    end else if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // READ CHANNEL
  // A read accepted in the same cycle as a write samples at the write's edge,
  // so it returns the value before the write.
  assign read_now = read_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      read_held <= 1'b0;
      read_word <= '0;
    end else if (!released) begin
      arready <= 1'b1;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        arready <= 1'b0;
        read_held <= 1'b1;
        read_word <= s_axil_araddr[11:2];
      end
      if (read_now) begin
        read_held <= 1'b0;
        rvalid <= 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        rvalid <= 1'b0;
        arready <= 1'b1;
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID: begin
        read_value = BLOCK_ID;
      end
      WORD_COMMIT: begin
        read_value[0] = commit_pending;
      end
      WORD_STATUS: begin
        read_value[0] = commit_pending;
        read_value[1] = status_busy;
        read_value[7:4] = status_subframe_number;
      end
      WORD_IRQ_STATUS: begin
        read_value[3:0] = irq_status;
      end
      WORD_IRQ_ENABLE: begin
        read_value[3:0] = irq_enable;
      end
      WORD_POOL: begin
        read_value[6:0] = pool_first_prb;
        read_value[13:8] = pool_subchannel_size;
        read_value[19:16] = pool_subchannels;
      end
      WORD_CANDIDATES: begin
        read_value[9:0] = candidates;
      end
      WORD_CFAR: begin
        read_value[3:0] = cfar_rank;
        read_value[15:8] = cfar_scale;
      end
      WORD_SCALING: begin
        read_value[3:0] = mrc_shift;
        read_value[7:4] = pscch_llr_shift;
        read_value[11:8] = llr_shift;
        read_value[15:12] = symbol0_weight;
      end
      WORD_SUBFRAME: begin
        read_value[3:0] = subframe_number;
      end
      WORD_SUBFRAMES: begin
        read_value[15:0] = count_subframes;
      end
      WORD_CFAR_PASSES: begin
        read_value[15:0] = count_cfar_passes;
      end
      WORD_SCI_OK: begin
        read_value[15:0] = count_sci_ok;
      end
      WORD_SCI_FAILED: begin
        read_value[15:0] = count_sci_failed;
      end
      WORD_ABORTS: begin
        read_value[15:0] = count_aborts;
      end
      WORD_FRAMING_ERRORS: begin
        read_value[15:0] = count_framing_errors;
      end
      WORD_PSSCH_OVERLAPS: begin
        read_value[15:0] = count_pssch_overlaps;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
    end else if (read_now) begin
      s_axil_rdata <= read_value;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      pool_first_prb <= 7'd0;
      pool_subchannel_size <= 6'd5;
      pool_subchannels <= 4'd10;
      candidates <= '0;
      cfar_rank <= 4'd7;
      cfar_scale <= 8'h80;
      mrc_shift <= 4'd13;
      pscch_llr_shift <= 4'd7;
      llr_shift <= 4'd7;
      symbol0_weight <= 4'd8;
      subframe_number <= '0;
    end else if (write_now) begin
      case (write_word)
        WORD_IRQ_ENABLE: begin
          if (write_strobe[0]) begin
            irq_enable <= write_data[3:0];
          end
        end
        WORD_POOL: begin
          if (write_strobe[0]) begin
            pool_first_prb <= write_data[6:0];
          end
          if (write_strobe[1]) begin
            pool_subchannel_size <= write_data[13:8];
          end
          if (write_strobe[2]) begin
            pool_subchannels <= write_data[19:16];
          end
        end
        WORD_CANDIDATES: begin
          if (write_strobe[0]) begin
            candidates[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            candidates[9:8] <= write_data[9:8];
          end
        end
        WORD_CFAR: begin
          if (write_strobe[0]) begin
            cfar_rank <= write_data[3:0];
          end
          if (write_strobe[1]) begin
            cfar_scale <= write_data[15:8];
          end
        end
        WORD_SCALING: begin
          if (write_strobe[0]) begin
            mrc_shift <= write_data[3:0];
            pscch_llr_shift <= write_data[7:4];
          end
          if (write_strobe[1]) begin
            llr_shift <= write_data[11:8];
            symbol0_weight <= write_data[15:12];
          end
        end
        WORD_SUBFRAME: begin
          if (write_strobe[0]) begin
            subframe_number <= write_data[3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // COMMIT
  // The core counts every flip of the toggle as a commit, so a configuration
  // reset leaves it alone. A core reset clears the core's side of the
  // handshake, and the toggle follows it so that no commit is left over.
  assign commit_pending = commit_toggle != commit_done_toggle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_toggle <= commit_done_toggle;
    end else if (rst_n && write_now && write_word == WORD_COMMIT && write_strobe[0] && write_data[0]) begin
      commit_toggle <= !commit_toggle;
    end
  end

  // INTERRUPTS
  // Toggles that a core reset clears are not events. A clear and a new event
  // of one bit at the same edge leave the bit set.
  assign event_new = (event_toggle ^ event_seen) & {4{core_rst_n}};
  assign irq_clear = (write_now && write_word == WORD_IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= event_toggle;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      event_seen <= event_toggle;
      irq_status <= (irq_status & ~irq_clear) | event_new;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
