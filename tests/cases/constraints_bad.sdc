source constraints/slrx_func.sdc

# A constraint on a port that the design lacks, which the flow's checks must refuse.
set_input_delay -clock core_clk 100 [get_ports s_axis_fft_tkeep]
