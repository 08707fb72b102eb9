# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to through
# clock gates, buffers and inverters.
proc clock_root {net} {
  global clock_roots
  set start $net
  set path {}
  while {$net ne "NULL"} {
    if {[info exists clock_roots($net)]} {
      set root $clock_roots($net)
      break
    }
    lappend path $net
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$start getName] has no driver"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: clock net [$start getName] is driven by [$driver getName] of $master_name"
    }
  }
  foreach visited $path {
    set clock_roots($visited) $root
  }
  return $root
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ORDER
# A serpentine over twice as many horizontal strips as chains, cut into equal
# runs, keeps each chain within about two strips of the core.
set core [[block] getCoreArea]
set strips [expr {2 * $scan_chains}]
set strip_height [expr {double([$core dy]) / $strips}]
set flops {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set strip [expr {min($strips - 1, max(0, int(($y - [$core yMin]) / $strip_height)))}]
  set along [expr {$strip % 2 ? -$x : $x}]
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops [list $strip $along $domain $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: $count scan flops for $scan_chains chains"
}

# STITCH
# Each chain takes its flops domain by domain, so it changes clock at most once
# per domain, and a lockup latch on the launching flop's clock sits at each
# change. SDFH shifts QN = !SI, so a chain inverts once per flop.
set lockup [[ord::get_db] findMaster $scan_lockup_master]
set report [open $out_dir/scan_chains.rpt w]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set first 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lsort -index 2 [lrange $flops $first [expr {$first + $length - 1}]]]
  incr first $length

  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: chain $chain has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set lines {}
  set previous ""
  set previous_domain ""
  set chain_lockups 0
  foreach member $members {
    lassign $member strip along domain inst
    if {$previous ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create [block] $lockup "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [output_net $latch Q]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      lappend lines "  lockup [$latch getName] $previous_domain"
      incr chain_lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    lappend lines "  flop [$inst getName] $domain"
    set previous $inst
    set previous_domain $domain
  }

  # scan_out is tied low in the RTL; the chain's last QN takes the port over.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads 0
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$tied getBTerms]]} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$driver getITerms]] <= 3} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $length lockups $chain_lockups inversions $length"
  puts $report [join $lines "\n"]
  incr lockups $chain_lockups
}
close $report
global_connect
puts "SCAN stitched $count flops into $scan_chains chains with $lockups lockup latches"
