name,figure,value
slrx,bench_idle_from_ns,2462
slrx,bench_idle_to_ns,13766
slrx,bench_load_from_ns,30156
slrx,bench_load_to_ns,43662
slrx,bench_subframe_cycles,14336
slrx,cell_area_um2,30603.3
slrx,core_area_um2,108531
slrx,die_area_um2,111436
slrx,excepted_endpoints,12
slrx,exceptions,7
slrx,hold_slack_ns,0.005712
slrx,max_delays_ns,2.82353
slrx,period_ns,0.941176
slrx,power_mw,67.5292
slrx,setup_slack_ns,0.034687
slrx,synth_cells,151276
slrx,timed_endpoints,139164
slrx,wire_length_um,2.60034e+06
