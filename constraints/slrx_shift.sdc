# CLOCKS
set shift_period 5000

create_clock -name core_clk -period $shift_period [get_ports core_clk]

# The tester runs cfg_clk at the same rate and phase as core_clk during shift,
# and both stay related clocks, so a chain may cross from one to the other
# through its lockup latch.
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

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
# scan_en is left free, an input under the tester budget like the others, so
# that this mode times the scan_en tree: from the pin to every scan flop's SE
# pin and every clock gate's test pin, where the tester turns shift into
# capture and back between two shift edges. With scan_en free both inputs of
# every scan flop's multiplexer are timed at the shift period.

# Shift holds scan_mode high, which takes both resets straight from their pins
# past the synchronizers, so the tester controls them.
set_case_analysis 1 [get_ports scan_mode]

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

# TESTER BUDGET
set tester_budget [expr {0.4 * $shift_period}]

# core_clk ports, resets included: with scan_mode high the core reset is a
# plain input that the tester drives against the shift clock
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {s_axis_fft_tdata[*] s_axis_fft_tvalid s_axis_fft_tlast s_axis_fft_tuser
                            m_axis_llr_tready m_axis_sci_tready scan_en scan_mode scan_in[*] core_rst_n}]
set core_outputs [get_ports {s_axis_fft_tready m_axis_llr_tdata[*] m_axis_llr_tvalid m_axis_llr_tlast
                             m_axis_llr_tuser[*] m_axis_sci_tdata[*] m_axis_sci_tvalid m_axis_sci_tlast
                             scan_out[*]}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# cfg_clk ports
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                           s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready cfg_rst_n}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                            s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid cfg_irq}]
set_input_delay {*}$cfg_outside -max $tester_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $tester_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
