source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set result_dir [expr {[info exists ::env(HANDOFF_RESULT)] ? $::env(HANDOFF_RESULT) : $work_dir}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]

# LIBRARIES
# One corner a session, so that each view and figure holds that corner's delays
# alone. The memories have one typical view, which serves every corner.
proc read_corner_liberty {} {
  global platform corner bank_master survivor_master
  set process [dict get {slow SS fast FF} $corner]
  set dir $platform/lib/NLDM
  foreach vt {LVT SLVT} {
    read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $dir/$bank_master.lib
  read_liberty $dir/$survivor_master.lib
}

proc read_cell_lefs {} {
  global platform bank_master survivor_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/$bank_master.lef
  read_lef $platform/lef/$survivor_master.lef
}

proc read_layout {} {
  read_cell_lefs
  read_db $::env(FLOW_DB)
}

# SLACK FIGURES
# Worst setup and hold slack of the session, and of each port that is not a
# clock, in ps. Ports held by case analysis have no slack and read "none".
proc slack_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

proc write_slack_figures {path} {
  set figures [open $path w]
  puts $figures "setup [slack_value [worst_slack -max]]"
  puts $figures "hold [slack_value [worst_slack -min]]"
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    set object [get_ports $port]
    puts $figures "port $port [get_property $object direction] [slack_value [get_property $object slack_max]]\
      [slack_value [get_property $object slack_min]]"
  }
  close $figures
}

proc read_slack_figures {path} {
  set figures [dict create]
  set in [open $path]
  foreach line [split [read $in] "\n"] {
    switch -- [lindex $line 0] {
      setup - hold { dict set figures [lindex $line 0] [lindex $line 1] }
      port { dict set figures port [lindex $line 1] [lrange $line 2 4] }
    }
  }
  close $in
  return $figures
}

# The gap between two slacks, or "apart" when only one of them is none
proc slack_difference {a b} {
  if {$a eq "none" || $b eq "none"} {
    return [expr {$a eq $b ? 0.0 : "apart"}]
  }
  return [expr {abs($a - $b)}]
}

# Both sets must hold the same ports. The totals and each port's slacks must
# agree within the tolerance, except that the read-back may read worse than
# the reference by up to the allowance of the port's direction, or of either
# direction for the totals. Exempt ports are reported alone. The report ends
# in PASS or FAIL, and a failure stops the session.
proc compare_slack_figures {reference_path readback_path report_path title tolerance allowances {totals {setup hold}} {exempt {}}} {
  set allowance [tcl::mathfunc::max {*}[dict values $allowances]]
  set reference [read_slack_figures $reference_path]
  set readback [read_slack_figures $readback_path]
  set report [open $report_path w]
  set faults {}
  set widest 0.0
  set widest_at ""

  foreach key $totals {
    if {![dict exists $reference $key] || ![dict exists $readback $key]} {
      lappend faults "no $key figure"
      continue
    }
    set a [dict get $reference $key]
    set b [dict get $readback $key]
    puts $report [format "%-6s reference %9s  read back %9s" $key $a $b]
    set gap [slack_difference $a $b]
    if {$gap eq "apart" || $a - $b < -$tolerance || $a - $b > $allowance + $tolerance} {
      lappend faults "$key $a against $b"
    }
  }

  set reference_ports [expr {[dict exists $reference port] ? [dict get $reference port] : {}}]
  set readback_ports [expr {[dict exists $readback port] ? [dict get $readback port] : {}}]
  if {![dict size $reference_ports]} {
    lappend faults "no port figures in $reference_path"
  }
  dict for {port values} $reference_ports {
    if {![dict exists $readback_ports $port]} {
      lappend faults "port $port missing from the read-back"
      continue
    }
    set direction [lindex $values 0]
    if {$direction ne [lindex [dict get $readback_ports $port] 0]} {
      lappend faults "port $port changes direction"
      continue
    }
    set port_allowance [expr {[dict exists $allowances $direction] ? [dict get $allowances $direction] : 0.0}]
    foreach a [lrange $values 1 2] b [lrange [dict get $readback_ports $port] 1 2] side {setup hold} {
      if {$port in $exempt} {
        puts $report "exempt: port $port $side $a against $b"
        continue
      }
      set gap [slack_difference $a $b]
      if {$gap eq "apart"} {
        lappend faults "port $port $side $a against $b"
        continue
      }
      if {$gap == 0.0} continue
      set worse [expr {$a - $b}]
      if {$worse < -$tolerance || $worse > $port_allowance + $tolerance} {
        lappend faults "port $port $side $a against $b"
      } elseif {abs($worse) > abs($widest)} {
        set widest $worse
        set widest_at "$port $side"
      }
    }
  }
  dict for {port values} $readback_ports {
    if {![dict exists $reference_ports $port]} {
      lappend faults "port $port only in the read-back"
    }
  }

  set allowed [join [lmap {direction value} $allowances { format "%s %.2f" $direction $value }] ", "]
  puts $report [format "ports %d, allowed worse by %s ps, widest agreeing gap %.2f ps worse at %s" \
    [dict size $reference_ports] $allowed $widest $widest_at]
  foreach fault $faults {
    puts $report "differs: $fault"
  }
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  puts $report "HANDOFF $title $verdict"
  close $report
  if {[llength $faults]} {
    error "HANDOFF $title FAIL, [llength $faults] differences, first: [lindex $faults 0]"
  }
}
