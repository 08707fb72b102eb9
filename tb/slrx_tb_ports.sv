module slrx_tb_ports (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,

  input logic        fft_tready,
  input logic [47:0] llr_tdata,
  input logic        llr_tvalid,
  input logic        llr_tlast,
  input logic [7:0]  llr_tuser,
  input logic [63:0] sci_tdata,
  input logic        sci_tvalid,
  input logic        sci_tlast,

  input logic        awready,
  input logic        wready,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        arready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        rvalid,
  input logic        cfg_irq
);

  int errors = 0;
  bit core_reset_acted = 1'b0;  // outputs are judged from then on
  bit cfg_reset_acted = 1'b0;
  int core_reset_edges = 0;     // edges seen with the reset asserted
  int cfg_reset_edges = 0;
  int core_settle = 16;         // edges into a reset before the ports are judged
  int cfg_settle = 16;

  function automatic void report(input string message);
    errors++;
    if (errors <= 8) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  // CORE PORTS
  // At power-up the registers start unknown, and only a reset of the minimum
  // length opens every unit clock gate, so the ports are judged 16 edges into
  // it. A later reset must idle them within two edges, since the values
  // sampled at an edge are those of the cycle before it.
  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= core_settle) begin
      core_reset_acted = 1'b1;
    end
    if (core_reset_acted && core_rst_n) begin
      core_settle = 2;
    end

    if (core_reset_acted) begin
      if ($isunknown({fft_tready, llr_tvalid, llr_tlast, sci_tvalid, sci_tlast})) begin
        report($sformatf("unknown core control output: fft tready %b, llr tvalid %b tlast %b, sci tvalid %b tlast %b",
                         fft_tready, llr_tvalid, llr_tlast, sci_tvalid, sci_tlast));
      end
      if (llr_tvalid === 1'b1 && $isunknown({llr_tdata, llr_tuser})) begin
        report($sformatf("unknown LLR beat %h user %h", llr_tdata, llr_tuser));
      end
      if (sci_tvalid === 1'b1 && $isunknown(sci_tdata)) begin
        report($sformatf("unknown SCI beat %h", sci_tdata));
      end
      if (sci_tvalid === 1'b1 && sci_tlast !== 1'b1) begin
        report("SCI beat without tlast");
      end
    end

    if (core_reset_edges >= core_settle && {fft_tready, llr_tvalid, sci_tvalid} !== 3'b000) begin
      report($sformatf("core port active in reset: fft tready %b, llr tvalid %b, sci tvalid %b",
                       fft_tready, llr_tvalid, sci_tvalid));
    end
  end

  // CFG PORTS
  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (cfg_reset_edges >= cfg_settle) begin
      cfg_reset_acted = 1'b1;
    end
    if (cfg_reset_acted && cfg_rst_n) begin
      cfg_settle = 2;
    end

    if (cfg_reset_acted) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid, cfg_irq})) begin
        report($sformatf("unknown register port output: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                         awready, wready, bvalid, arready, rvalid, cfg_irq));
      end
      if (bvalid === 1'b1 && $isunknown(bresp)) begin
        report("unknown BRESP");
      end
      if (rvalid === 1'b1 && $isunknown({rresp, rdata})) begin
        report($sformatf("unknown read response %b data %h", rresp, rdata));
      end
    end

    if (cfg_reset_edges >= cfg_settle && {awready, wready, bvalid, arready, rvalid, cfg_irq} !== 6'b000000) begin
      report($sformatf("register port active in reset: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       awready, wready, bvalid, arready, rvalid, cfg_irq));
    end
  end

endmodule
