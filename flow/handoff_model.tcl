source [file join [file dirname [info script]] handoff.tcl]
read_corner_liberty
if {[info commands read_lef] ne ""} {
  read_cell_lefs
  read_lef $out_dir/slrx.lef
}
set model_lib [expr {[info exists ::env(HANDOFF_MODEL_LIB)] ? $::env(HANDOFF_MODEL_LIB) : "$out_dir/slrx_$corner.lib"}]
read_liberty $model_lib

# WRAPPER
# A top with the block's ports, each tied to the same pin of one instance of
# the timing view, so that the constraints apply unchanged.
set ports {}
set in [open $out_dir/slrx.v]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [llength $ports]} {
    break
  }
}
close $in
if {![llength $ports]} {
  error "handoff model: no port declarations in $out_dir/slrx.v"
}

set top [open $result_dir/model_top.v w]
puts $top "module slrx_model ([join [lmap port $ports { lindex $port 2 }] ", "]);"
foreach port $ports {
  lassign $port direction range name
  puts $top "  $direction [string trim "$range $name"];"
}
puts $top "  slrx u_slrx ([join [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }] ", "]);"
puts $top "endmodule"
close $top

read_verilog $result_dir/model_top.v
link_design slrx_model
read_sdc $::env(HANDOFF_SDC)

# PORT SLACKS
# The view holds the paths from and to the ports only, so each port's slack is
# compared with the flat block's under the same constraints. The view may read
# up to 1 ps better or 5 ps worse than the flat block. The resets' bound of
# one period ignores clock latency, which the view holds inside its arcs, so
# through the view it reads looser by the insertion delay, and both are only
# reported.
write_slack_figures $result_dir/model_${corner}_model.slack
compare_slack_figures $work_dir/model_${corner}_flat.slack $result_dir/model_${corner}_model.slack \
  $result_dir/model_${corner}.rpt "MODEL $corner" 1.0 [dict create input 4.0 output 4.0] {} {core_rst_n cfg_rst_n}
