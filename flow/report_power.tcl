source [file join [file dirname [info script]] report_setup.tcl]

# ACTIVITY
read_saif -scope $::env(REPORT_SCOPE) $::env(REPORT_SAIF)
report_activity_annotation > $report_out.annotation

# POWER
report_power -digits 6 > $report_out.power

set done [open $report_out w]
puts $done "corner $report_corner"
puts $done "parasitics $parasitics"
puts $done "end"
close $done
