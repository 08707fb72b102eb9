# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 along the rows, straps on M5 and M6 over the whole core, banks
# included, M7 above them, and an M8 and M9 mesh whose M9 straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays break the kit's cut spacing between M6 and M7 and
# between M8 and M9, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The memories' supply pins are M4 bars across their width. The core's M5
# straps pass over them, and this grid adds the vias down to the bars.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M2 END CAPS
# The core grid has no M2 rails, so each stack from an M1 rail up to M5 takes
# the kit's generated M1 to M2 array, whose M2 covers its end cuts by 2 nm
# only. The end cuts then count as cuts without an M2 end cap and break the
# 30 nm corner spacing (V1.S.3) to a signal via or a flop's own V1 on the next
# track. Each array's M2 is lengthened to 10 nm past its end cuts, as a rail
# would give.
set end_cap [dbu 0.010]
set m2 [[ord::get_db_tech] findLayer M2]
set capped 0
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    set patches {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![string match via1_* [$via getName]]} continue
      lassign [$sbox getViaXY] x y
      set cut_low ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "V1"} continue
        set low [$box xMin]
        set high [$box xMax]
        if {$cut_low eq "" || $low < $cut_low} { set cut_low $low }
        if {![info exists cut_high] || $high > $cut_high} { set cut_high $high }
        set y_low [$box yMin]
        set y_high [$box yMax]
      }
      lappend patches [list [expr {$x + $cut_low - $end_cap}] [expr {$y + $y_low}] \
        [expr {$x + $cut_high + $end_cap}] [expr {$y + $y_high}]]
      unset cut_high
    }
    foreach patch $patches {
      odb::dbSBox_create $swire $m2 {*}$patch STRIPE
      incr capped
    }
  }
}
puts "PDN M2 end caps on $capped M1 to M2 arrays"
