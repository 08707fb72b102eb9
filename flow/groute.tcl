source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out_dir/5_1_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# scan_en is under case analysis in the functional constraints, yet sign-off
# holds its slew to the library's limit on extracted wires. Its tree is repaired again here, on
# routed lengths and with a margin for extraction.
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin 10
set_effort $repair_effort
repair_timing -setup -setup_margin $route_setup_margin
set_effort normal
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_connect
global_route -congestion_iterations 100 -verbose

# TIMING
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/5_1_hold.rpt
set summary [open $out_dir/5_1_timing.rpt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary [format "cells %d" [llength [[block] getInsts]]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_1_electrical.rpt

save_stage 5_1_groute
