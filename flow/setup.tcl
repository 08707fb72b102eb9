source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$survivor_master.lef

foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$bank_master.lib
read_liberty $platform/lib/NLDM/$survivor_master.lib

# Repair may pick any size and both Vt, but no cell that synthesis kept out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# DESIGN
proc load_design {} {
  global out_dir
  if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
  } else {
    read_verilog $::env(FLOW_NETLIST)
    link_design slrx
  }
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# RESULTS
proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
}

proc block {} { return [ord::get_db_block] }
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }
