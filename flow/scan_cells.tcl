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
