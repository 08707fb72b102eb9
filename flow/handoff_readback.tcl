source [file join [file dirname [info script]] handoff.tcl]
read_corner_liberty

# VIEWS
# The netlist, the parasitics and the standalone constraints of one mode and
# corner, read as the SoC reads them, without the database or the helper. A
# timer that links through a layout database gets the cells' abstracts first.
if {[info commands read_lef] ne ""} {
  read_cell_lefs
}
read_verilog $out_dir/slrx.v
link_design slrx
read_sdc $::env(HANDOFF_SDC)
read_spef $out_dir/slrx_$corner.spef

write_slack_figures $result_dir/${mode}_${corner}_readback.slack
write_sdc -no_timestamp $result_dir/${mode}_${corner}_readback.sdc

# CONSTRAINTS AS READ
# Both sessions' constraints, written back by the timer, must match line for
# line but for the port delays, which the project states against a reference
# pin and the hand-off as numbers.
proc constraint_lines {path} {
  set in [open $path]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set lines {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^set_(input|output)_delay } $line]} continue
    lappend lines $line
  }
  return [lsort $lines]
}

set reference_lines [constraint_lines $work_dir/${mode}_${corner}_reference.sdc]
set readback_lines [constraint_lines $result_dir/${mode}_${corner}_readback.sdc]
set missing {}
set added {}
foreach line $reference_lines {
  if {$line ni $readback_lines} { lappend missing $line }
}
foreach line $readback_lines {
  if {$line ni $reference_lines} { lappend added $line }
}

set report [open $result_dir/${mode}_${corner}_constraints.rpt w]
puts $report "constraints [llength $reference_lines] in the project's, [llength $readback_lines] in the hand-off's"
foreach line $missing { puts $report "missing: $line" }
foreach line $added { puts $report "added: $line" }
set verdict [expr {[llength $missing] + [llength $added] ? "FAIL" : "PASS"}]
puts $report "HANDOFF CONSTRAINTS $mode $corner $verdict"
close $report

# SLACKS
# An output delay counted from a reference pin earns back the clock path that
# the pin shares with the output's own registers, which a plain number cannot.
# An output may therefore read worse than the reference by up to the
# early-to-late spread of the reference pin's clock arrival, never better.
# Inputs earn no such credit and must agree.
set spread 0.0
set in [open $work_dir/${mode}_${corner}_references.txt]
foreach line [split [string trim [read $in]] "\n"] {
  set spread [expr {max($spread, [lindex $line 2] - [lindex $line 1])}]
}
close $in

compare_slack_figures $work_dir/${mode}_${corner}_reference.slack $result_dir/${mode}_${corner}_readback.slack \
  $result_dir/${mode}_${corner}_slack.rpt "READBACK $mode $corner" 0.5 [dict create input 0.0 output $spread]
if {$verdict eq "FAIL"} {
  error "HANDOFF CONSTRAINTS $mode $corner FAIL, see $result_dir/${mode}_${corner}_constraints.rpt"
}
