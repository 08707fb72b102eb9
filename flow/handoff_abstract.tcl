source [file join [file dirname [info script]] handoff.tcl]
read_layout

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out_dir/slrx.lef

# NETLISTS
# The plain netlist holds the logic alone, as the flow's final netlist does.
# The one with supplies holds every placed cell, taps, decaps and fillers too.
write_verilog -remove_cells [concat $decap_cells $filler_cells [list $tap_master]] $out_dir/slrx.v
write_verilog -include_pwr_gnd $out_dir/slrx_supplies.v
