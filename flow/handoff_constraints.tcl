source [file join [file dirname [info script]] handoff.tcl]
source [file join [file dirname [info script]] handoff_sdc.tcl]
read_corner_liberty
read_layout
set ::clock_tree_built 1

# PROJECT CONSTRAINTS
# The parasitics come first, so that the port delays are counted from a
# register near the mean arrival on extracted wires. They are read again
# after the constraints, whose loads would otherwise be timed without them.
set spef $out_dir/slrx_$corner.spef
set sdc $::env(HANDOFF_SDC)
read_spef $spef
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# REFERENCE FIGURES
write_slack_figures $work_dir/${mode}_${corner}_reference.slack
write_sdc -no_timestamp $work_dir/${mode}_${corner}_reference.sdc

# INSERTION DELAY
# Early and late arrival of the rising edge at the clock pins of the flops and
# of the memories, in ps from the clock's edge at its port.
proc insertion {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high]} continue
    lappend early $low
    lappend late $high
  }
  if {![llength $early]} {
    return "none"
  }
  set middle [lmap low $early high $late { expr {($low + $high) / 2} }]
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  return [format "%d pins, early %.1f to %.1f, late %.1f to %.1f, mean %.1f" [llength $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean]
}

set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set clocks [open $work_dir/${mode}_${corner}_clocks.txt w]
puts $clocks "core_clk flops [insertion [all_registers -clock [get_clocks core_clk] -clock_pins]]"
puts $clocks "core_clk memories [insertion [get_pins -of_objects $memories -filter {lib_pin_name == clk}]]"
puts $clocks "cfg_clk flops [insertion [all_registers -clock [get_clocks cfg_clk] -clock_pins]]"
close $clocks

# STANDALONE CONSTRAINTS
set header [list \
  "Written by flow/handoff_constraints.tcl from [file tail $sdc] and the final database, for the $corner corner." \
  "Every value is a number. A port delay that the source counts from the clock's arrival at a register" \
  "is counted here from the clock's edge at its port, with that register's arrival at this corner added," \
  "so each corner has a file of its own. A number earns no credit for the clock path that the register" \
  "shares with the port's own registers, so port paths may read worse than with the source by up to the" \
  "register's early-to-late spread, never better."]
set out [::standalone::write $sdc $out_dir/slrx_${mode}_${corner}.sdc $header]
puts $out ""
puts $out "# CLOCK TREE"
puts $out "# The netlist holds the clock tree, so both clocks are propagated. Insertion delay at this corner:"
set in [open $work_dir/${mode}_${corner}_clocks.txt]
foreach line [split [string trim [read $in]] "\n"] {
  puts $out "#   $line"
}
close $in
puts $out "set_propagated_clock \[all_clocks\]"
close $out

set references [open $work_dir/${mode}_${corner}_references.txt w]
dict for {name times} $::standalone::reference_pins {
  puts $references "$name [lindex $times 0] [lindex $times 1]"
}
close $references
