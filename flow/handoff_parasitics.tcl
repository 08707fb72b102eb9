source [file join [file dirname [info script]] handoff.tcl]
read_layout

# EXTRACTION
# The kit has one set of extraction rules with a single corner, which the flow
# and sign-off read at every corner, so the slow and fast files hold the same
# values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/slrx_$corner.spef
