// LLR stream port: the demapper's beats, the one-beat packet of a PSSCH left out, and abort closing.
module slrx_llr_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        demap_busy,

  // OVERLAP PACKET JOB
  input  logic        start,
  output logic        busy,
  input  logic [3:0]  candidate,      // held until busy falls
  input  logic [1:0]  modulation,

  // DEMAPPER STREAM
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tuser,

  // PORT
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser
);

  logic free;
  logic overlap_due;                  // overlap packet started, not yet presented
  logic packet_open;                  // first beat presented, last beat not yet
  logic flushing;                     // dropping what the demapper sends after an abort
  logic closing;                      // abort beat due
  logic take;
  logic load;
  logic open_after;

  // The sequencer starts an overlap packet only while the demapper is idle, and
  // the demapper's next job waits for busy to fall, so the two never meet here.
  assign free = !m_axis_tvalid || m_axis_tready;
  assign s_axis_tready = free || flushing;
  assign take = free && !flushing && !closing && !overlap_due && s_axis_tvalid;
  assign load = free && (take || closing || overlap_due);
  assign busy = overlap_due || closing;

  // A beat taken from the demapper in the abort's own cycle still counts as
  // presented, as it would at the demapper's own output.
  assign open_after = take ? !s_axis_tlast : packet_open;

  // ABORT
  // This register holds one beat more than the demapper's output would, so
  // the demapper's closing is not the port's. After an abort everything the
  // demapper still sends is dropped, and an open packet is closed here with
  // one beat of zero data, tlast and the abort flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlap_due <= 1'b0;
      packet_open <= 1'b0;
      flushing <= 1'b0;
      closing <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (abort) begin
      overlap_due <= 1'b0;
      flushing <= demap_busy;
      closing <= open_after;
      packet_open <= open_after;
      if (free) begin
        m_axis_tvalid <= take;
      end
      if (take) begin
        m_axis_tlast <= s_axis_tlast;
      end
    end else begin
      if (flushing && !demap_busy) begin
        flushing <= 1'b0;
      end
      if (start) begin
        overlap_due <= 1'b1;
      end
      if (free) begin
        m_axis_tvalid <= load;
        if (closing) begin
          closing <= 1'b0;
          packet_open <= 1'b0;
        end else if (overlap_due) begin
          overlap_due <= 1'b0;
        end else if (take) begin
          packet_open <= !s_axis_tlast;
        end
      end
      if (load) begin
        m_axis_tlast <= closing || overlap_due || s_axis_tlast;
      end
    end
  end

  // Data and sideband are read only with tvalid, so they have no reset. The
  // abort beat keeps the candidate and modulation of the packet it closes.
  always_ff @(posedge clk) begin
    if (load) begin
      if (closing) begin
        m_axis_tdata <= '0;
        m_axis_tuser <= {m_axis_tuser[7:2], 2'b10};
      end else if (overlap_due) begin
        m_axis_tdata <= '0;
        m_axis_tuser <= {modulation, candidate, 2'b11};
      end else begin
        m_axis_tdata <= s_axis_tdata;
        m_axis_tuser <= s_axis_tuser;
      end
    end
  end

endmodule
