source [file join [file dirname [info script]] scan_cells.tcl]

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
# per domain. SDFH shifts QN = !SI, so a chain inverts once per flop.
set report [open $out_dir/scan_chains.rpt w]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set first 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  foreach flop [lsort -index 2 [lrange $flops $first [expr {$first + $length - 1}]]] {
    lappend members [lrange $flop 2 3]
  }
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
  lassign [connect_chain $chain $members $net] net lines chain_lockups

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
