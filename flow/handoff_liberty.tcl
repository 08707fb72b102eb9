source [file join [file dirname [info script]] handoff.tcl]
read_corner_liberty
read_layout

# DESIGN
# The timing view is written from the standalone constraints of this corner
# without the boundary's driving cell, whose delay would otherwise be counted
# into every arc from an input.
read_sdc $::env(HANDOFF_SDC)
read_spef $out_dir/slrx_$corner.spef

# VIEW
write_timing_model -library_name slrx_$corner $out_dir/slrx_$corner.lib
write_slack_figures $work_dir/model_${corner}_flat.slack
