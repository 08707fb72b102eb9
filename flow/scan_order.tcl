source [file join [file dirname [info script]] scan_cells.tcl]

# CHAINS AS STITCHED
# Each chain keeps its flops and its domain order. Only the order within a
# domain changes, so that flops on one leaf net of the tree follow each other.
# Neighbours on one leaf see almost no skew, so their shift paths need no
# hold buffers.
set stitched [open $out_dir/scan_chains.rpt]
set chains {}
set lockup_names {}
while {[gets $stitched line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  flop (\S+) (\S+)$} $line -> name domain]} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "scan: chain $chain member $name is not in the design"
    }
    dict lappend chains $chain [list $domain $inst]
  } elseif {[regexp {^  lockup (\S+) } $line -> name]} {
    dict lappend lockup_names $chain $name
  } else {
    error "scan: unread line in scan_chains.rpt: $line"
  }
}
close $stitched
if {[dict size $chains] != $scan_chains} {
  error "scan: scan_chains.rpt has [dict size $chains] chains, not $scan_chains"
}

proc serpentine_key {x y} {
  global scan_chains
  set core [[block] getCoreArea]
  set strips [expr {2 * $scan_chains}]
  set strip [expr {min($strips - 1, max(0, int(($y - [$core yMin]) * $strips / [$core dy])))}]
  return [list $strip [expr {$strip % 2 ? -$x : $x}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_serpentine {a b} {
  lassign $a strip_a along_a
  lassign $b strip_b along_b
  if {$strip_a != $strip_b} { return [expr {$strip_a < $strip_b ? -1 : 1}] }
  if {$along_a != $along_b} { return [expr {$along_a < $along_b ? -1 : 1}] }
  return 0
}

# The port side of a chain's last flop: the scan_out port itself or the input
# of the first buffer towards it.
proc chain_tail {chain} {
  set port [[block] findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tail $port
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  return $tail
}

# Buffers left with no load once their scan input moved away.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} return
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# ORDER AND STITCH AGAIN
set report [open $out_dir/4_scan_chains.rpt w]
set boundaries 0
set lockups 0
dict for {chain members} $chains {
  set head [[[lindex $members 0 1] findITerm SI] getNet]
  set tail [chain_tail $chain]
  set old_nets {}
  foreach member $members {
    set si [[lindex $member 1] findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  if {[dict exists $lockup_names $chain]} {
    foreach name [dict get $lockup_names $chain] {
      set latch [[block] findInst $name]
      set q_net [[$latch findITerm Q] getNet]
      lappend old_nets [[[$latch findITerm D] getNet] getName]
      odb::dbInst_destroy $latch
      odb::dbNet_destroy $q_net
    }
  }
  $tail disconnect

  # Leaf groups in the domains' order, each group at its centroid.
  set domains {}
  set groups {}
  foreach member $members {
    lassign $member domain inst
    if {$domain ni $domains} { lappend domains $domain }
    dict lappend groups [list $domain [[$inst findITerm CLK] getNet]] $inst
  }
  set ordered {}
  foreach domain $domains {
    set keyed {}
    dict for {key insts} $groups {
      if {[lindex $key 0] ne $domain} continue
      set sum_x 0
      set sum_y 0
      set flops {}
      foreach inst $insts {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend flops [list [serpentine_key $x $y] $inst]
      }
      set count [llength $insts]
      set key [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      lappend keyed [list $key [lsort -command by_serpentine -index 0 $flops]]
    }
    foreach group [lsort -command by_serpentine -index 0 $keyed] {
      foreach flop [lindex $group 1] {
        lappend ordered [list $domain [lindex $flop 1]]
      }
      incr boundaries
    }
  }

  lassign [connect_chain $chain $ordered $head] net lines chain_lockups
  $tail connect $net
  foreach name $old_nets {
    set old_net [[block] findNet $name]
    if {$old_net ne "NULL"} {
      remove_unloaded_buffers $old_net
    }
  }
  set length [llength $ordered]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $length lockups $chain_lockups inversions $length"
  puts $report [join $lines "\n"]
  incr lockups $chain_lockups
}
close $report
puts "SCAN reordered $scan_chains chains by leaf net: $boundaries leaf groups, $lockups lockup latches"
