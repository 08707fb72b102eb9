source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The global route is made again from the saved placement, so that the
# router's guides are this session's.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
detailed_route -output_drc $out_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set faults [check_wiring]
puts "wiring faults $faults"
save_stage 5_2_route

# REPAIR ON EXTRACTED WIRES
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
check_placement

# TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/5_route_hold.rpt
set summary [open $out_dir/5_route_timing.rpt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary [format "cells %d" [llength [[block] getInsts]]]
puts $summary [format "wiring_faults %d" [check_wiring]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_route_electrical.rpt

save_stage 5_route
