source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# SHIFT HOLD
# The functional constraints hold scan_en low, which hides the chains' shift
# paths. Their hold is repaired here once under the shift constraints, whose
# 5 ns period leaves setup to spare, with a margin for the wires to come.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement
global_connect

# TIMING
estimate_parasitics -placement
set summary [open $out_dir/4_shift_timing.rpt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary [format "cells %d" [llength [[block] getInsts]]]
close $summary
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/4_shift_hold.rpt

save_stage 4_shift
