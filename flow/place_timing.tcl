source [file join [file dirname [info script]] setup.tcl]
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
save_stage 3_3_global_timing

# REPAIR AND LEGALIZATION
# Ports, resets and scan_en fan out to thousands of pins, so their trees are
# built here, ahead of the clock tree. Timing is repaired on legal places:
# buffers that it inserts before legalization can be moved far off their nets.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/3_place_hold.rpt
set summary [open $out_dir/3_place_timing.rpt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "cells %d" [llength [[block] getInsts]]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/3_place_electrical.rpt

save_stage 3_place
write_verilog $out_dir/3_place.v
