# FLOORPLAN
set core_utilization 0.46              ;# scan netlist cells plus macros over the core
set core_aspect 1.4                    ;# width over height
set core_margin 2.16                   ;# core to die, whole rows and sites
# The outline was fixed at the RTL freeze (b7bc4ac): a core of 7,206 sites by
# 278.64 um, a die of 393.444 x 282.96 um. The sizes above still give the
# outline that the RTL would ask for now, which the floorplan reports beside it.
set frozen_core_sites 7206
set frozen_core_height 278.64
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

# CLOCK TREE
set clock_estimate_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_cluster_size 24              ;# 16 with a 25 um diameter and 40 ps of useful skew lost 15 ps
set clock_max_skew 70                  ;# ps, the tree's own skew plus what routing may add
set clock_max_slew 45                  ;# ps at the slow corner, under 60 at the typical one
set clock_max_sink_slew 60             ;# ps, a hard limit at the register pins
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 10              ;# ps, about half of one delay buffer at the slow corner
set cts_setup_margin 15                ;# ps, for routed and extracted wires
set repair_effort high                 ;# setup repair after the tree and on global routes
set cts_hold_margin 10                 ;# ps, at both corners
set shift_hold_margin 15               ;# ps, shift paths are repaired once, before routing

# ROUTING
set route_layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.15 M7 0.15}
set route_setup_margin 10              ;# ps, on global routes
set route_hold_margin 8                ;# ps, at both corners
set routed_setup_margin 0              ;# ps, on extracted wires
set routed_hold_margin 3
set routed_slew_margin 10              ;# percent of each slew limit, on extracted wires

# DECAP AND FILL
# A gap takes cells of the Vt of its neighbours, so both flavours are listed.
set decap_cells {}
set filler_cells {}
foreach vt {L SL} {
  foreach size {10 6 4 2 1} { lappend decap_cells DECAPx${size}_ASAP7_75t_$vt }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
