source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set report_corner $::env(REPORT_CORNER)
set report_out $::env(REPORT_OUT)

# LIBRARIES
# One corner a session, so that no figure mixes the slow and fast views. The
# memories have one typical view, which serves every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$survivor_master.lef

set process [dict get {slow SS fast FF typical TT} $report_corner]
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
read_db $::env(REPORT_DB)
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted parasitics when given, else the router's wires when the database
# has them, else the placement estimate.
proc block {} { return [ord::get_db_block] }

proc routed {} {
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted, $::env(REPORT_SPEF)"
} elseif {[routed]} {
  # The extraction reaches timing and power only through a SPEF read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_out.spef
  read_spef $report_out.spef
  file delete $report_out.spef
  set parasitics "extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
