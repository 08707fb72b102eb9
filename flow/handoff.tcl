source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)

# LIBRARIES
# One corner a session, so that each timing view holds that corner's delays
# alone. The memories have one typical view, which serves every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$survivor_master.lef

set process [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/$bank_master.lib
read_liberty $lib_dir/$survivor_master.lib

# DESIGN
# The view is written from constraints without the boundary's driving cell,
# which would otherwise be counted into every arc from an input.
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/slrx_$corner.spef
read_spef $out_dir/slrx_$corner.spef

# VIEWS
write_timing_model -library_name slrx_$corner $out_dir/slrx_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/slrx.lef
}
