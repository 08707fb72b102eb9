source [file join [file dirname [info script]] setup.tcl]
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# The platform's clock wire estimate is M1-like. The tree is routed on M4 to
# M7, so it is estimated on M5, which is closer to what extraction finds.
set_wire_rc -clock -layer $clock_estimate_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -max_sink_slew $clock_max_sink_slew

# CHANNEL LEAVES
# Each bank channel's registers are held in a placement region. The tree
# builder's buffers belong to no region, so the leaf buffers of a channel's
# gated branch were placed outside it, in the centre column east of the right
# bank or above the banks, 50 to 70 um from the registers they drive, although
# the channel was under a third full. Their registers' clock slew reached
# 65 ps at the typical corner against 60. A leaf buffer whose registers all
# belong to one region joins it and is put at their centre, inside the
# region, before it is legalized. Buffers above the leaves stay where the tree
# builder put them: moved to the centre of their leaves as well, a branch's
# first buffer stood 40 um from its gate, and a channel register on a port
# path came 55 ps after the mean at the slow corner, over the port window.
proc clock_buffer_loads {buffer} {
  set output [$buffer findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc region_box {group} {
  set boxes [[$group getRegion] getBoundaries]
  if {[llength $boxes] != 1} {
    error "channel leaves: region [$group getName] has [llength $boxes] boxes"
  }
  set box [lindex $boxes 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set clock_masters [concat $clock_buffers $clock_root_buffer]
set joined_buffers 0
foreach buffer [[block] getInsts] {
  if {[$buffer getGroup] ne "NULL" || [[$buffer getMaster] getName] ni $clock_masters} continue
  if {![string match clkbuf* [$buffer getName]]} continue
  set loads [clock_buffer_loads $buffer]
  if {![llength $loads]} continue
  set group [[lindex $loads 0] getGroup]
  if {$group eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set load_master [[$load getMaster] getName]
    if {[$load getGroup] ne $group || $load_master in $clock_masters || [string match ICG* $load_master]} {
      set group NULL
      break
    }
    set box [$load getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$group eq "NULL"} continue
  lassign [region_box $group] lx ly ux uy
  set master [$buffer getMaster]
  set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
  set x [expr {max($lx, min($x, $ux - [$master getWidth]))}]
  set y [expr {max($ly, min($y, $uy - [$master getHeight]))}]
  $group addInst $buffer
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr joined_buffers
}
detailed_placement
puts "channel leaves: $joined_buffers leaf buffers joined their registers' regions"
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BANK CLOCKS
# The tree builder hangs each bank's gate deep in the tree and buffers the
# memory pin behind it, so the bank was clocked about 100 ps after its channel
# registers and every write input needed a chain of hold buffers. Each bank
# gate is fed instead from the clock net of its channel's own gate, and drives
# the memory pin directly, so that the bank is clocked a little ahead of the
# channel registers, as planned.
proc remove_clock_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load isOutputSignal]} continue
    $load disconnect
    $load connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  return $input_net
}

proc unloaded_clock_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

for {set channel 0} {$channel < 8} {incr channel} {
  set prefix "u_xbar.g_channel\[$channel\].u_channel"
  set memory [[block] findInst "$prefix.u_bank.u_macro"]
  set bank_gate [[block] findInst "$prefix.u_bank_gate.u_icg"]
  set channel_gate [[block] findInst "$prefix.u_channel_gate.u_icg"]
  set net [[$memory findITerm clk] getNet]
  while {[[$net getFirstOutput] getInst] ne $bank_gate} {
    set net [remove_clock_buffer [[$net getFirstOutput] getInst]]
  }
  set gate_clock [$bank_gate findITerm CLK]
  set old_net [$gate_clock getNet]
  $gate_clock disconnect
  $gate_clock connect [[$channel_gate findITerm CLK] getNet]
  unloaded_clock_buffers $old_net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATE BALANCE
# The tree builder hangs some gates one buffer deeper than others, so whole
# gated branches come late. A gate whose registers' mean arrival lies more
# than two balance steps past the mean of all registers is moved up one level,
# onto the input net of the buffer that drives it, with every other gate on
# its clock net (a bank gate shares its channel gate's).
proc branch_clock_pins {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins -of_objects [get_cells [string map {\\ \\\\} [$inst getName]]] -filter "name == CLK"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} continue
    set total [expr {$total + $value}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

set flop_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in [list $bank_master $survivor_master]} continue
  lappend flop_pins $pin
}
set clock_mean [mean_arrival $flop_pins]
set lifted 0
foreach gate [[block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set pins [branch_clock_pins $gate]
  if {[llength $pins] < 64} continue
  set mean [mean_arrival $pins]
  if {$mean eq "" || $mean - $clock_mean <= 2 * $clock_balance_step} continue
  set net [[$gate findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  set upper [[$buffer findITerm A] getNet]
  if {![string match BUF* [[$buffer getMaster] getName]] || [llength [$upper getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm disconnect
    $iterm connect $upper
  }
  puts [format "gate balance: %s moved above %s, branch mean %.1f ps against %.1f" \
    [$gate getName] [$buffer getName] $mean $clock_mean]
  incr lifted
}
puts "gate balance: $lifted gates moved up one level"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS
# The port budgets count from the registers' mean clock arrival, and sign-off
# holds every register on a port path within 5% of the period of it. The
# free-running tree reaches the ports at the east edge late, so a port
# register clocked more than half that window after the mean is moved up one
# level, onto the input net of the clock buffer that drives it. A register
# behind a leaf clock gate has its gate moved up instead: the LLR port's
# user-bit registers, behind one gate on a leaf buffer of their own, came
# 60 ps after the mean at the slow corner. One level only: a register moved
# up twice sat on a trunk net, and its clock slew reached 98 ps at the
# typical corner against 60.
proc port_registers {} {
  set registers {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk cfg_clk core_rst_n cfg_rst_n scan_en scan_mode}} continue
    lappend registers {*}[get_fanout -from $port -endpoints_only -only_cells]
  }
  foreach port [all_outputs] {
    lappend registers {*}[get_fanin -to $port -startpoints_only -only_cells]
  }
  set clock_pins {}
  foreach cell [lsort -unique $registers] {
    if {[get_full_name $cell] eq ""} continue
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $pin] && [get_property $cell ref_name] ni [list $::bank_master $::survivor_master]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

set port_window [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set port_clock_pins [port_registers]
set clock_mean [mean_arrival $flop_pins]
set port_moves {}
set port_gates {}
foreach pin $port_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival - $clock_mean <= $port_window / 2} continue
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$register findITerm CLK]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  # A register behind a leaf clock gate keeps its gate: the gate moves up
  # instead, once, and stays there (see below). A gate that is itself on a
  # port path is taken the same way.
  set kind register
  set gate ""
  if {[string match ICG* [[$register getMaster] getName]]} {
    set gate $register
  } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
  }
  if {$gate ne ""} {
    set kind gate
    if {[$gate getName] in $port_gates} continue
    lappend port_gates [$gate getName]
    set iterm [$gate findITerm CLK]
    set pin [sta::db_to_sta_pin $iterm]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set upper [[$buffer findITerm A] getNet]
  if {[llength [$upper getBTerms]]} continue
  $iterm disconnect
  $iterm connect $upper
  lappend port_moves [list $pin $iterm $net $kind]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A register far from the driver of its new net gets a slow clock edge: one
# read 238 ps here (estimated, slow corner) and 98 ps at sign-off's typical
# corner, against 60. The estimate reads the other registers' clock pins at up
# to about 120 ps, all of which meet the limit once extracted, so a moved
# register above twice the tree's sink slew limit goes back to its leaf net.
# The estimate missed three LLR port registers 59 to 86 um from their new
# driver, whose slew then read 60.3 to 62.0 ps on the sign-off extraction,
# while every moved register within 2 um read under 10 ps. A register further
# than a leaf cluster's span from its new driver goes back too. A gate that
# moved up stays: sign-off's clock slew limit holds the registers' clock
# pins, not the gates', whose input slew the library's limit of 320 ps
# holds (the bank gates, which this step leaves alone, read up to 170 ps at
# the typical corner). Sent back by the slew guard, the LLR port's gate, 68 um
# from its new driver, left its registers 58 ps after the mean at the slow
# corner, over the window.
set clock_move_distance 30    ;# um, about a leaf cluster's span

proc clock_driver_distance {iterm net} {
  set driver [[$net getFirstOutput] getInst]
  set register_box [[$iterm getInst] getBBox]
  set driver_box [$driver getBBox]
  expr {([::tcl::mathfunc::abs [expr {[$register_box xMin] - [$driver_box xMin]}]] + \
         [::tcl::mathfunc::abs [expr {[$register_box yMin] - [$driver_box yMin]}]]) / 1000.0}
}

set port_returns 0
foreach move $port_moves {
  lassign $move pin iterm net kind
  if {$kind eq "gate" || ([get_property $pin slew_max] <= 2 * $clock_max_sink_slew && \
        [clock_driver_distance $iterm [$iterm getNet]] <= $clock_move_distance)} continue
  $iterm disconnect
  $iterm connect $net
  incr port_returns
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "port registers: %d of %d moved up, %d gates among them, %d back for slew or distance, window %.1f ps" \
  [llength $port_moves] [llength $port_clock_pins] [llength $port_gates] $port_returns $port_window]

# CLOCK BALANCE
# cfg_clk has 160 registers and a short tree, core_clk 32,000 and a deep one.
# Every crossing between them is a synchronous path, so cfg_clk's root gets a
# delay chain that brings its registers' mean arrival to core_clk's, at the
# slow corner. Without it, hold repair pads each crossing by the difference.
proc clock_gap {} {
  expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}
}
set root_net [get_nets -of_objects [get_ports cfg_clk]]
set delay_count 0
while {[clock_gap] > $clock_balance_step && $delay_count < 24} {
  set delay_cell [insert_buffer -buffer_cell $clock_delay_buffer -net $root_net \
    -buffer_name cfg_clk_delay_$delay_count -net_name cfg_clk_delay_net_$delay_count]
  incr delay_count
  estimate_parasitics -placement
}
puts [format "cfg_clk delay chain: %d buffers, mean arrival gap %.1f ps" $delay_count [clock_gap]]
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out_dir/4_cts_skew_before_repair.rpt

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# REPAIR
# Setup first at the slow corner, then hold at both corners. The hold margin
# covers the difference between estimated and extracted wires.
repair_design

# SCAN ENABLE TREE
# The functional constraints hold scan_en constant, so repair leaves its net
# alone, yet sign-off holds its slew to the library's limit and the shift
# mode times it. It is repaired once with the pin free, for slew and load
# only.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
set_effort $repair_effort
repair_timing -setup -setup_margin $cts_setup_margin
set_effort normal
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement

check_placement
global_connect

# TIMING
estimate_parasitics -placement
report_clock_skew > $out_dir/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/4_cts_hold.rpt
set summary [open $out_dir/4_cts_timing.rpt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary [format "cells %d" [llength [[block] getInsts]]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/4_cts_electrical.rpt

save_stage 4_cts
