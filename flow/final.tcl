source [file join [file dirname [info script]] setup.tcl]
load_design

# DECAP AND FILL
# The gaps left in the rows take decoupling cells where they fit and fillers
# in what remains.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

# RESULTS
save_stage final
write_verilog -remove_cells [concat $decap_cells $filler_cells [list $tap_master]] $out_dir/final.v
