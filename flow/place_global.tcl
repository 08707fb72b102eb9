source [file join [file dirname [info script]] setup.tcl]
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# A plain placement, only to give the scan stitch the flops' places.
global_placement -density $place_density -random_seed $place_seed
save_stage 3_1_global

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 3_2_stitch
