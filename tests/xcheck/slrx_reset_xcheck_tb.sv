// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns/1ps
module slrx_reset_xcheck_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  always #0.470588 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  logic core_rst_n;
  logic cfg_rst_n;
  logic skip_reset;
  int   errors = 0;

  // OUTPUTS
  logic        s_axis_fft_tready;
  logic [47:0] m_axis_llr_tdata;
  logic        m_axis_llr_tvalid;
  logic        m_axis_llr_tlast;
  logic [7:0]  m_axis_llr_tuser;
  logic [63:0] m_axis_sci_tdata;
  logic        m_axis_sci_tvalid;
  logic        m_axis_sci_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        cfg_irq;
  logic [7:0]  scan_out;

  slrx dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .s_axis_fft_tdata  (64'd0),
    .s_axis_fft_tvalid (1'b0),
    .s_axis_fft_tready (s_axis_fft_tready),
    .s_axis_fft_tlast  (1'b0),
    .s_axis_fft_tuser  (1'b0),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tready (1'b1),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .m_axis_llr_tuser  (m_axis_llr_tuser),
    .m_axis_sci_tdata  (m_axis_sci_tdata),
    .m_axis_sci_tvalid (m_axis_sci_tvalid),
    .m_axis_sci_tready (1'b1),
    .m_axis_sci_tlast  (m_axis_sci_tlast),
    .s_axil_awaddr     (12'd0),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_araddr     (12'd0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b1),
    .cfg_irq           (cfg_irq),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("XCHECK unknown %s at %0t", name, $time);
      errors++;
    end
  endtask

  // RESET AND CHECKS
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    core_rst_n = skip_reset ? 1'b1 : 1'b0;
    cfg_rst_n = skip_reset ? 1'b1 : 1'b0;
    repeat (32) @(posedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    repeat (64) begin
      @(negedge core_clk);
      check_known("s_axis_fft_tready", s_axis_fft_tready);
      check_known("m_axis_llr_tvalid", m_axis_llr_tvalid);
      check_known("m_axis_llr_tlast", m_axis_llr_tlast);
      check_known("m_axis_sci_tvalid", m_axis_sci_tvalid);
      check_known("m_axis_sci_tlast", m_axis_sci_tlast);
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("cfg_irq", cfg_irq);
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
