source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$survivor_master.lef

# Placement reads the slow corner alone. From the clock tree on, both corners
# are loaded so that repair sees setup at the slow one and hold at both. The
# memories have one typical view, which serves both corners.
proc read_corner_libraries {process args} {
  global platform bank_master survivor_master
  set dir $platform/lib/NLDM
  foreach vt {LVT SLVT} {
    read_liberty {*}$args $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$args $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty {*}$args $dir/$bank_master.lib
  read_liberty {*}$args $dir/$survivor_master.lib
}

set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
if {$flow_corners eq "slow"} {
  read_corner_libraries SS
} else {
  define_corners slow fast
  read_corner_libraries SS -corner slow
  read_corner_libraries FF -corner fast
}

# Repair may pick any size and both Vt, but no cell that synthesis kept out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# The kit's delay cells stay free for hold repair, where one of them stands in
# for a chain of the smallest buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]

# DESIGN
proc load_design {{sdc ""}} {
  global out_dir
  if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
  } else {
    read_verilog $::env(FLOW_NETLIST)
    link_design slrx
  }
  read_constraints $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} { set sdc $::env(FLOW_SDC) }
  read_sdc $sdc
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
