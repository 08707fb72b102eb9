# The scan twin of a plain flop, empty for any other cell. DFFHQN and SDFH
# both store the complement of D on QN, so the swap keeps every polarity.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

# Flops with an asynchronous clear belong to the reset synchronizers, which
# stay off the chains.
proc is_synchronizer_flop {master_name} {
  return [string match DFFASRHQN* $master_name]
}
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

# Connects one chain's members, each a {domain instance} pair, from the net
# that feeds the chain. A lockup latch on the launching flop's clock goes in
# wherever the domain changes, beside that flop, so that its clock wire stays
# short. Returns the chain's last net, its report lines
# and its lockup count.
proc connect_chain {chain members net} {
  global scan_lockup_master
  set lockup [[ord::get_db] findMaster $scan_lockup_master]
  set lines {}
  set previous ""
  set previous_domain ""
  set lockups 0
  foreach member $members {
    lassign $member domain inst
    if {$previous ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create [block] $lockup "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [output_net $latch Q]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      lappend lines "  lockup [$latch getName] $previous_domain"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    lappend lines "  flop [$inst getName] $domain"
    set previous $inst
    set previous_domain $domain
  }
  return [list $net $lines $lockups]
}
