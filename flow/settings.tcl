# FLOORPLAN
set core_utilization 0.46              ;# scan netlist cells plus macros over the core
set core_aspect 1.4                    ;# width over height
set core_margin 2.16                   ;# core to die, whole rows and sites
set macro_grid_y 2.16                  ;# core height step: rows and M4 tracks
set pin_pitch_m4 0.048                 ;# memory pins sit on M4 tracks at this step
set bank_channel 36.0                  ;# between the two banks of a pair, pin edges facing
set macro_halo_x 2.16                  ;# rows kept clear beside a macro
set macro_halo_y 1.08
set bank_master fakeram7_256x256
set survivor_master fakeram_256x64
set survivor_inset 20.0               ;# east edge to survivor memory, for the stream registers
set acs_cells {u_viterbi.u_acs.*}
set acs_region_width 40.0              ;# west of the survivor memory

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_span 8.0                 ;# south centre, clocks and resets
set scan_pin_span 40.0                 ;# beside them on each side

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_chains 8
set scan_lockup_master DLLx1_ASAP7_75t_L

# PLACEMENT
set place_density 0.60
set place_seed 1
