source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
load_design

set scan_enable [[[block] findBTerm scan_en] getNet]

# FLOPS
# Every plain flop becomes its scan twin under its own name, D, CLK and QN
# on the same nets and SE on scan_en. SI stays open until the chains are
# stitched after the first placement.
set swapped 0
set kept 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    if {[is_synchronizer_flop $master_name]} {
      incr kept
    } elseif {[string match DFF* $master_name]} {
      error "scan: flop [$inst getName] of $master_name has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan_flop [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "SCAN swapped $swapped flops, kept $kept synchronizer flops"

# CLOCK GATES
# Inferred gates come with their test pin tied low. Shift must open every
# gate, so each such pin moves to scan_en and idle tie cells go.
set ties {}
set moved 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} continue
  if {$net eq "NULL"} {
    error "scan: clock gate [$inst getName] has an open test pin"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "scan: test pin of clock gate [$inst getName] is on [$net getName], neither scan_en nor a tie"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  dict set ties [$driver getName] $net
  incr moved
}
dict for {tie net} $ties {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {!$loads && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy [[block] findInst $tie]
    odb::dbNet_destroy $net
  }
}
puts "SCAN moved the test pins of $moved clock gates to scan_en"

global_connect
save_stage 2_scan
write_verilog $out_dir/2_scan.v
