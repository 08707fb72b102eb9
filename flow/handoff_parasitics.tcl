source [file join [file dirname [info script]] handoff.tcl]

# LAYOUT
# The layout tool's own extraction gives 8% more wire capacitance in all than
# the sign-off extraction, and 9.5% more on the median net. The views take the
# sign-off one, which runs in OpenROAD on the final DEF.
read_cell_lefs
read_def $::env(FLOW_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so they take the platform's
# via resistances, which its RC settings state in kilohms, as the sign-off
# extraction does.
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

# EXTRACTION
# The kit has one set of extraction rules with a single corner, which sign-off
# reads at every corner, so the slow and fast files hold the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/slrx_$corner.spef
