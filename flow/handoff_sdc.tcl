# STANDALONE CONSTRAINTS
# The project's SDC is read as usual, and then replayed line by line in a
# second interpreter in which every SDC command only prints itself. Comments
# and the order of the source stay, variables and expressions become numbers,
# and port delays against a reference pin become plain delays at this corner.
namespace eval ::standalone {
  variable out
  variable tokens
  variable source_name
  variable reference_pins
  variable lines_out 0
  variable last_reference ""

  # Commands that are printed as they are, with their arguments evaluated
  variable printed {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_case_analysis set_logic_zero set_logic_one set_timing_derate
    set_driving_cell set_drive set_load set_input_transition set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    group_path set_sense set_clock_sense set_ideal_network set_units
  }

  # Object queries, printed back as the query itself
  variable queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
  }
}

proc ::standalone::word {value} {
  variable tokens
  if {[dict exists $tokens $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    return [number $value]
  }
  if {[llength $value] > 1 && [string first "\n" $value] < 0} {
    return "\{[join [lmap item $value { number $item }] " "]\}"
  }
  return [list $value]
}

proc ::standalone::number {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  set text [format %.4f $value]
  set text [string trimright [string trimright $text 0] .]
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

proc ::standalone::query {name args} {
  variable tokens
  set words [list $name]
  foreach arg $args {
    # Patterns keep their own spelling, folded onto one line
    if {[llength $arg] > 1} {
      lappend words "\{[join $arg " "]\}"
    } else {
      lappend words [list $arg]
    }
  }
  set token "\[[join $words " "]\]"
  dict set tokens $token 1
  return $token
}

proc ::standalone::print {name args} {
  variable out
  variable lines_out
  incr lines_out
  puts $out [join [concat [list $name] [lmap arg $args { word $arg }]] " "]
}

proc ::standalone::source_file {path} {
  variable source_name
  # Only the sign-off helper is skipped, since its values are replayed.
  if {[file tail $path] eq "sdc.tcl" && [string match */signoff/* $path]} {
    return
  }
  error "standalone: $source_name sources $path, which this replay cannot follow"
}

# The real helper, in the session that holds the final database
proc ::standalone::arrival_words {clock} {
  return [at_mean_arrival $clock]
}

proc ::standalone::mean_arrival {clock args} {
  return [mean_clock_arrival $clock {*}$args]
}

# Clock arrival of the rising edge at a register's clock pin, early or late
proc ::standalone::pin_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "standalone: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# A port delay against a reference pin counts from the clock's arrival at that
# pin: its late arrival for a maximum input delay and its early arrival for a
# minimum one. An output delay sets the required time at the port, so there the
# capture side applies: early arrival for setup, late for hold.
proc ::standalone::port_delay {kind args} {
  variable out
  variable reference_pins
  set options {}
  set reference ""
  set side ""
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set arg [lindex $args $i]
    switch -- $arg {
      -reference_pin {
        incr i
        set reference [lindex $args $i]
      }
      -clock {
        incr i
        lappend options -clock [lindex $args $i]
      }
      -max - -min {
        set side [string range $arg 1 end]
        lappend options $arg
      }
      -clock_fall - -add_delay - -rise - -fall - -network_latency_included - -source_latency_included {
        lappend options $arg
      }
      default {
        lappend values $arg
      }
    }
  }
  if {[llength $values] != 2} {
    error "standalone: $kind [join $args] has no single delay and object"
  }
  lassign $values delay objects
  if {$reference eq ""} {
    print $kind {*}$options $delay $objects
    return
  }
  if {$side eq ""} {
    error "standalone: $kind with a reference pin needs -max or -min, one at a time"
  }
  if {[lsearch -exact $options -clock_fall] >= 0} {
    error "standalone: $kind against the falling edge of a reference pin is not replayed"
  }
  set late [pin_arrival $reference max]
  set early [pin_arrival $reference min]
  if {$kind eq "set_input_delay"} {
    set offset [expr {$side eq "max" ? $late : $early}]
    set value [expr {$delay + $offset}]
  } else {
    set offset [expr {$side eq "max" ? $early : $late}]
    set value [expr {$delay - $offset}]
  }
  set name [get_full_name $reference]
  dict set reference_pins $name [list $early $late]
  variable last_reference
  if {$name ne $last_reference} {
    puts $out "# The source counts these delays from the clock's arrival at $name,"
    puts $out "# [number $early] ps early and [number $late] ps late at this corner. Here an input delay is the budget"
    puts $out "# plus that arrival and an output delay the budget less it, the late arrival for an input's maximum"
    puts $out "# and an output's minimum, the early one for the other two."
    set last_reference $name
  }
  print $kind {*}$options [number $value] $objects
}

proc ::standalone::write {source out_file header} {
  variable out
  variable tokens
  variable source_name
  variable reference_pins
  variable printed
  variable queries
  variable lines_out
  variable last_reference
  set source_name $source
  set last_reference ""
  set tokens [dict create]
  set reference_pins [dict create]

  set child [interp create]
  $child eval {
    proc unknown {args} {
      error "standalone: [lindex $args 0] is neither SDC nor Tcl that this replay knows"
    }
  }
  foreach name $printed {
    $child alias $name ::standalone::print $name
  }
  foreach name $queries {
    $child alias $name ::standalone::query $name
  }
  $child alias set_input_delay ::standalone::port_delay set_input_delay
  $child alias set_output_delay ::standalone::port_delay set_output_delay
  $child alias at_mean_arrival ::standalone::arrival_words
  $child alias mean_clock_arrival ::standalone::mean_arrival
  $child alias source ::standalone::source_file

  set in [open $source]
  set text [read $in]
  close $in

  set out [open $out_file w]
  foreach line $header {
    puts $out "# $line"
  }
  puts $out ""

  set command ""
  set blank 0
  foreach line [split [string trimright $text] "\n"] {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        if {!$blank} {
          puts $out ""
        }
        set blank 1
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        puts $out $line
        set blank 0
        continue
      }
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set before $lines_out
    if {[catch {$child eval $command} message]} {
      close $out
      interp delete $child
      error "standalone: $source: $message\n  in: [string trim $command]"
    }
    set command ""
    if {$lines_out > $before} {
      set blank 0
    }
  }
  if {$command ne ""} {
    close $out
    interp delete $child
    error "standalone: $source ends inside a command"
  }
  interp delete $child
  return $out
}
