name,figure,value
slrx,bench_idle_from_ns,2462
slrx,bench_idle_to_ns,13766
slrx,bench_load_from_ns,30156
slrx,bench_load_to_ns,43662
slrx,bench_subframe_cycles,14336
slrx,cell_area_um2,30643.7
slrx,core_area_um2,108426
slrx,die_area_um2,111329
slrx,excepted_endpoints,12
slrx,exceptions,6
slrx,hold_slack_ns,0.009609
slrx,max_delays_ns,2.82353
slrx,period_ns,0.941176
slrx,power_mw,67.5665
slrx,setup_slack_ns,0.03547
slrx,synth_cells,149326
slrx,timed_endpoints,173944
slrx,wire_length_um,2.65609e+06
