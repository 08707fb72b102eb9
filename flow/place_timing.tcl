source [file join [file dirname [info script]] setup.tcl]
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
save_stage 3_3_global_timing

# UNIT GATES AT THE CLOCK ROOT
# Each unit-level gate (u_NAME_gate at the top) closes a whole branch of the
# tree. Placed beside the core_clk pin, the branch's own tree starts at the
# root, so that when the gate is closed nothing of it toggles, and only the
# short trunk to the gates runs in every cycle. They stay put from here on.
set clock_pin [[[block] findBTerm core_clk] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_y [expr {[[[block] getCoreArea] yMin] + [dbu 1.08]}]
set root_gates {}
foreach inst [[block] getInsts] {
  if {[regexp {^u_[a-z]+_gate\.u_icg$} [$inst getName]]} {
    lappend root_gates $inst
  }
}
# Six unit gates and the processing gate.
if {[llength $root_gates] != 7} {
  error "placement: [llength $root_gates] top-level gates found, 7 expected"
}
set offset [expr {-[llength $root_gates] / 2}]
foreach inst [lsort $root_gates] {
  $inst setLocation [expr {$root_x + $offset * [dbu 1.296]}] $root_y
  $inst setPlacementStatus PLACED
  incr offset
}
detailed_placement
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
}
puts "placement: [llength $root_gates] unit gates beside the clock root"

# PORT BUFFERS
# Each port meets exactly one buffer, placed beside its pin, so that the SoC's
# driver and load see one known cell. Repair leaves these buffers in place.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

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
