source [file join [file dirname [info script]] setup.tcl]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the constraints is repeated pattern by pattern, and a
# pattern that finds nothing fails the check.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::${command}_unchecked
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {[string match -* $word]} {
        lappend flags $word
        if {$word in {-filter -of_objects -hsc}} {
          incr i
          lappend flags [lindex $args $i]
        }
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::sta::COMMAND_unchecked {*}$flags -quiet $pattern]]} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [::sta::COMMAND_unchecked {*}$args]
  }]
  catch {rename ::$command ""}
  proc ::$command {args} "tailcall ::sta::$command {*}\$args"
}
load_design
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing setup: [string trim $line]"
  }
}

# MACROS
set core [[block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLY PINS
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# VERDICT
set report_path [expr {[info exists ::env(CHECKS_REPORT)] ? $::env(CHECKS_REPORT) : "$out_dir/checks.rpt"}]
set report [open $report_path w]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "CHECKS FAIL [llength $failures]" : "CHECKS PASS"}]
close $report
puts [expr {[llength $failures] ? "CHECKS FAIL [llength $failures]" : "CHECKS PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
