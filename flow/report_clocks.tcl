source [file join [file dirname [info script]] report_setup.tcl]

set report [open $report_out w]
puts $report "corner $report_corner"
puts $report "parasitics $parasitics"

# ARRIVALS
# Late arrival of the rising edge at each register clock pin, in ps from the
# clock's source edge.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return "registers 0"
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [format "registers %d min %.1f mean %.1f max %.1f spread %.1f" \
    $count $low [expr {$total / $count}] $high [expr {$high - $low}]]
}

# REGISTERS BY CLOCK
# Names are compared without the escapes that the database keeps.
proc plain {name} {
  return [string map {\\ ""} $name]
}

# The skew of a clock counts its flops and latches. The memories are clocked
# ahead of their registers on purpose and are judged on their own below.
set register_arrival [dict create]
set register_clock [dict create]
foreach clock {core_clk cfg_clk} {
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set value [arrival $pin]
    if {$value eq ""} continue
    set name [plain [get_full_name [get_cells -of_objects $pin]]]
    dict set register_arrival $name $value
    dict set register_clock $name $clock
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list $bank_master $survivor_master]} continue
    lappend values $value
  }
  puts $report "clock $clock [statistics $values]"
}

# PORT GROUPS
# Registers that capture an input or launch an output of the group, found by
# a walk through the logic between them and the ports, as in the port budgets
# of the functional constraints.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

proc port_registers {port} {
  set bterm [[block] findBTerm $port]
  set found {}
  set seen [dict create]
  set frontier [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found [plain [$inst getName]]
        continue
      }
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend frontier [$next getNet]
        }
      }
    }
  }
  return $found
}

set port_groups {
  fft_west {s_axis_fft_*}
  streams_east {m_axis_llr_* m_axis_sci_*}
  axil_north {s_axil_* cfg_irq}
  scan_south {scan_in* scan_out*}
}
dict for {group patterns} $port_groups {
  set by_clock [dict create]
  foreach bterm [[block] getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} continue
    foreach name [port_registers $port] {
      if {[dict exists $register_arrival $name]} {
        dict set by_clock [dict get $register_clock $name] $name [dict get $register_arrival $name]
      }
    }
  }
  if {![dict size $by_clock]} {
    puts $report "group $group clock none registers 0"
  }
  dict for {clock registers} $by_clock {
    puts $report "group $group clock $clock [statistics [dict values $registers]]"
  }
}

# MEMORIES AGAINST THEIR REGISTERS
# A bank is compared with the registers of its own crossbar channel, the
# survivor memory with the traceback registers around it.
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [plain [$inst getName]]
  set pattern [string map {[ \\[ ] \\]} $macro]/clk
  set value [arrival [get_pins $pattern]]
  if {$value eq ""} {
    puts $report "memory $macro arrival none"
    continue
  }
  if {![regexp {^(u_xbar\.g_channel\[\d+\]\.u_channel\.)} $macro -> prefix]
      && ![regexp {^(u_viterbi\.u_traceback\.)} $macro -> prefix]} {
    set prefix $macro
  }
  set values {}
  dict for {name register_value} $register_arrival {
    if {[string first $prefix $name] == 0} {
      lappend values $register_value
    }
  }
  puts $report [format "memory %s arrival %.1f %s" $macro $value [statistics $values]]
}

# HOLD BUFFERS AT THE MEMORIES
# Each memory input is followed back through buffers and delay cells to the
# cell that drives it. Every buffer on the way counts, those that hold repair
# named as its own are counted again apart.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins 0
  set buffers 0
  set hold_named 0
  set longest 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    incr pins
    set chain 0
    for {set step 0} {$step < 64} {incr step} {
      set source [driver_of $net]
      if {$source eq ""} break
      set cell [$source getInst]
      if {![string match {BUF*} [[$cell getMaster] getName]] && ![string match {HB*} [[$cell getMaster] getName]]} break
      incr chain
      if {[string match -nocase {hold*} [$cell getName]]} {
        incr hold_named
      }
      set next [$cell findITerm A]
      if {$next eq "NULL" || [$next getNet] eq "NULL"} break
      set net [$next getNet]
    }
    incr buffers $chain
    set longest [expr {max($longest, $chain)}]
  }
  puts $report "hold_buffers [plain [$inst getName]] inputs $pins buffers $buffers hold_named $hold_named longest $longest"
}

# HOLD BUFFERS BY CLASS
# Each cell that hold repair named is followed forward through the others to
# the pins it serves: a scan input, a memory input, or functional logic.
proc hold_class {inst} {
  set net [[$inst findITerm Y] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match -nocase {hold*} [$load getName]]} {
        set next [[$load findITerm Y] getNet]
        continue
      }
      if {[[$load getMaster] isBlock]} {
        return memory
      }
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return scan
      }
      return functional
    }
    if {$next eq ""} break
    set net $next
  }
  return functional
}

set classes [dict create scan 0 memory 0 functional 0]
foreach inst [[block] getInsts] {
  if {![string match -nocase {hold*} [$inst getName]]} continue
  dict incr classes [hold_class $inst]
}
puts $report "hold_classes scan [dict get $classes scan] memory [dict get $classes memory] functional [dict get $classes functional]"

puts $report "end"
close $report
