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

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so extraction here found
# every via free, while sign-off's extraction gives each cut the platform's
# via resistance. On such wires the scan enable tree met the slew limit here
# and missed it at sign-off by up to 14%. The cuts take the platform's
# resistances, which its RC settings state in kilohms, before extraction.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

# REPAIR ON EXTRACTED WIRES
# Slew and load are repaired here too, on the ports under case analysis as
# well, so that the scan enable tree is rebuffered on its extracted wires,
# with a margin for the difference that remains between the extractions.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -case_ports -slew_margin $routed_slew_margin]
check_placement

# SCAN ENABLE TREE ON EXTRACTED WIRES
# The functional constraints hold scan_en constant, so the timer gives its
# nets no slew and no repair above sees them, yet sign-off holds them to the
# library's limit.
# With the pin free, the extracted tree broke the 0.32 ns limit by up to 14%
# where the repairs on estimated wires had met it. It is repaired here with
# the pin free, for slew and load only, and routed again incrementally.
unset_case_analysis [get_ports scan_en]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators > $out_dir/5_3_scan_enable.rpt
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/5_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators > $out_dir/5_3_scan_enable_repaired.rpt
set_case_analysis 0 [get_ports scan_en]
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
