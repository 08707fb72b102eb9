source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
load_design

# OUTLINE
# The core holds the scan netlist's cells and the macros at the planned
# utilization, so every flop counts at the area of its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
# The height is a whole number of 2.16 um, a common multiple of the row height
# and the M4 pitch, so that banks flush with the north edge keep their M4 pins
# on the tracks as those flush with the south edge do.
set core_height [expr {ceil($core_area / $core_width / $macro_grid_y) * $macro_grid_y}]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at the planned utilization" \
        $cell_area $macro_area $core_width $core_height]

# The outline is the one fixed at the RTL freeze, not the one computed above:
# a later RTL change moved the computed core by 7 sites (0.38 um), and the
# outline's goals failed in a whole run.
set core_width [expr {$frozen_core_sites * $site_width}]
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE fixed at the freeze: core %.3f x %.2f um, die %.3f x %.2f um, utilization %.3f" \
        $core_width $core_height $die_width $die_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# MACROS
proc instances_of {master_name} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set banks [instances_of $bank_master]
if {[llength $banks] != 8} {
  error "floorplan: found [llength $banks] instances of $bank_master, expected 8"
}
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]

# Banks 0 and 1 pair at the south-west corner, 2 and 3 south-east, 4 and 5
# north-west, 6 and 7 north-east. The left bank is mirrored, so that both pin
# edges face the channel between them.
set pair_width [expr {2 * $bank_width + $bank_channel}]
foreach {left right side edge} {0 1 west south 2 3 east south 4 5 west north 6 7 east north} {
  set x [expr {$side eq "west" ? $core_lx : $core_ux - $pair_width}]
  set y [expr {$edge eq "south" ? $core_ly : $core_uy - $bank_height}]
  place_macro -macro_name [lindex $banks $left] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [lindex $banks $right] -location [list [expr {$x + $bank_width + $bank_channel}] $y] \
    -orientation R0 -exact
}

# The survivor memory sits in the east band, centred between the east pairs
# and set in from the edge, so that the east pins and the stream registers keep
# the whole band. Its pins face the ACS region to its west.
set survivors [instances_of $survivor_master]
if {[llength $survivors] != 1} {
  error "floorplan: found [llength $survivors] instances of $survivor_master, expected 1"
}
set survivor [[ord::get_db] findMaster $survivor_master]
set survivor_width [microns [$survivor getWidth]]
set survivor_height [microns [$survivor getHeight]]
set survivor_x [expr {$core_ux - $survivor_inset - $survivor_width}]
set survivor_y [expr {floor(($core_ly + $core_uy - $survivor_height) / 2 / $pin_pitch_m4) * $pin_pitch_m4}]
place_macro -macro_name [lindex $survivors 0] -location [list $survivor_x $survivor_y] -orientation R0 -exact

foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# REGIONS
# Members must lie in their box; other cells may join them there.
proc make_region {name box members} {
  if {![llength $members]} {
    error "floorplan: region $name has no members"
  }
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "REGION %s: %d instances in %.2f %.2f %.2f %.2f" $name [llength $members] $lx $ly $ux $uy]
}

proc instances_under {prefix} {
  set members {}
  foreach inst [[block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  return $members
}

# Each bank's read, write-assembly and address registers and its clock gates
# sit in the channel that its pins face, so that no path from a bank's pins
# reaches past its own channel. The channel module is the bank's instance path
# less the wrapper and the macro.
foreach {left right} {0 1 2 3 4 5 6 7} {
  set members {}
  foreach index [list $left $right] {
    set path [split [lindex $banks $index] .]
    set prefix "[join [lrange $path 0 end-2] .]."
    lappend members {*}[instances_under $prefix]
  }
  set box [[[block] findInst [lindex $banks $left]] getBBox]
  set channel_lx [expr {[microns [$box xMax]] + $macro_halo_x}]
  set channel_ly [microns [$box yMin]]
  set channel_ux [expr {$channel_lx + $bank_channel - 2 * $macro_halo_x}]
  set channel_uy [microns [$box yMax]]
  make_region channel_${left}_$right [list $channel_lx $channel_ly $channel_ux $channel_uy] $members
}

# The path metrics and their add-compare-select logic close one trellis step
# per cycle, so they are held in one box beside the survivor memory's pins.
set acs_members {}
foreach inst [[block] getInsts] {
  foreach pattern $acs_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend acs_members $inst
      break
    }
  }
}
set acs_box [list [expr {$survivor_x - $macro_halo_x - $acs_region_width}] $survivor_y \
               [expr {$survivor_x - $macro_halo_x}] [expr {$survivor_y + $survivor_height}]]
make_region acs $acs_box $acs_members

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

proc pin_span {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

set band_low [expr {$core_ly + $bank_height + $macro_halo_y}]
set band_high [expr {$core_uy - $bank_height - $macro_halo_y}]
set centre_low [expr {$core_lx + $pair_width + $macro_halo_x}]
set centre_high [expr {$core_ux - $pair_width - $macro_halo_x}]
set centre [expr {($core_lx + $core_ux) / 2}]
set clock_low [expr {$centre - $clock_pin_span / 2}]
set clock_high [expr {$centre + $clock_pin_span / 2}]

set west_ports [ports_matching {s_axis_fft_*}]
set east_ports [ports_matching {m_axis_llr_* m_axis_sci_*}]
set north_ports [ports_matching {s_axil_* cfg_irq}]
set clock_ports [ports_matching {core_clk cfg_clk core_rst_n cfg_rst_n}]
set scan_west_ports [ports_matching {scan_in*}]
set scan_east_ports [ports_matching {scan_out* scan_en scan_mode}]

set placed_ports [concat $west_ports $east_ports $north_ports $clock_ports $scan_west_ports $scan_east_ports]
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_ports} {
    error "pins: port [$bterm getName] belongs to no interface"
  }
}

set_io_pin_constraint -pin_names $west_ports -region [pin_span left $band_low $band_high]
set_io_pin_constraint -pin_names $east_ports -region [pin_span right $band_low $band_high]
set_io_pin_constraint -pin_names $north_ports -region [pin_span top $centre_low $centre_high]
set_io_pin_constraint -pin_names $clock_ports -region [pin_span bottom $clock_low $clock_high]
set_io_pin_constraint -pin_names $scan_west_ports \
  -region [pin_span bottom [expr {$clock_low - $scan_pin_span}] $clock_low]
set_io_pin_constraint -pin_names $scan_east_ports \
  -region [pin_span bottom $clock_high [expr {$clock_high + $scan_pin_span}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

save_stage 1_floorplan
