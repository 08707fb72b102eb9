# CLOCKS
set core_period 941.176
set cfg_period 1882.353

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk divided by two in the SoC with rising edges aligned. Both
# are created on one time base and timed as related clocks, so every crossing
# between them is a synchronous path of one core period.
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC may deliver the two clock pins up to 20 ps apart, either way, and
# nothing in the block can absorb that. Every path between the two clocks
# therefore carries the port skew on top of its setup and hold uncertainty.
set port_skew 20
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -setup [expr {28 + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# MODE
# Functional mode holds both test inputs low. scan_mode keeps the reset bypass
# of both synchronizers off, so that only the synchronized resets reach the
# logic. scan_en keeps every scan flop on D and every clock gate on its enable;
# the shift mode times the scan paths and the scan_en tree.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have one typical Liberty view only, so they carry twice the
# standard-cell derate in place of slow and fast views.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
set core_outside [at_mean_arrival core_clk]

# west, FFT sample stream
set fft_inputs [get_ports {s_axis_fft_tdata[*] s_axis_fft_tvalid s_axis_fft_tlast s_axis_fft_tuser}]
set_input_delay {*}$core_outside -max 425 $fft_inputs
set_input_delay {*}$core_outside -min 0 $fft_inputs
set_output_delay {*}$core_outside -max 425 [get_ports s_axis_fft_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_fft_tready]

# east, LLR and SCI streams
set east_inputs [get_ports {m_axis_llr_tready m_axis_sci_tready}]
set east_outputs [get_ports {m_axis_llr_tdata[*] m_axis_llr_tvalid m_axis_llr_tlast m_axis_llr_tuser[*]
                             m_axis_sci_tdata[*] m_axis_sci_tvalid m_axis_sci_tlast}]
set_input_delay {*}$core_outside -max 375 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 375 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# south, test access
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# CFG_CLK PORTS
set cfg_outside [at_mean_arrival cfg_clk]

# north, AXI4-Lite slave and interrupt
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid cfg_irq}]
set_input_delay {*}$cfg_outside -max 940 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 940 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# RESETS
# Both resets are asserted asynchronously by the SoC and released through the
# two-stage synchronizer of their own domain. Their wires are bounded to one
# period of that domain, and no hold check applies to an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
