lassign $argv file_list sdc_file out_dir threads
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# LVT first, so its time unit (ps) holds; SLVT beside it for late paths, macros last.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and the scan swap after the floorplan expects
# DFFHQN flops only. Scan flops, latches and other clock gates stay out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
unset_dont_use ICGx2_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT counts a fifth larger than its LVT twin, so it is taken only where a
# path needs it. At the default price 24% of the cells came out SLVT, against
# 9% here for 0.3% more area, which leaves repair room under the 28% limit.
set_layout_estimate -figures {leak_price 0.2}

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones stay,
# so that sign-off's RTL comparison pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx2_ASAP7_75t_L

# The synchronizers keep their own cells, so that functional mode's case
# analysis on scan_mode cuts the raw reset at one gate. Flattened with the
# rest, the bypass mux merges into the reset logic of every register.
set_keep_hierarchy slrx_reset_sync

# DESIGN
set root [file dirname [file dirname [file normalize [info script]]]]
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  lappend sources [expr {[file pathtype $line] eq "absolute" ? $line : "$root/$line"}]
}
close $list
read_rtl -top slrx {*}$sources

# CONSTRAINTS
# Clock gates are not inferred on an enable that an exception's path reaches,
# and case analysis is not followed there, so the reset bypass of the
# synchronizers would leave every register ungated. Synthesis reads the
# functional constraints with each reset bounded by an input delay of its own
# clock in place of its exceptions.
set channel [open $sdc_file]
set text [read $channel]
close $channel
regsub -all -line {^set_(max_delay|false_path) .*_rst_n\]$} $text "" text
append text "set_input_delay 0 -clock core_clk \[get_ports core_rst_n\]\n"
append text "set_input_delay 0 -clock cfg_clk \[get_ports cfg_rst_n\]\n"
set synthesis_sdc $out_dir/synthesis.sdc
set channel [open $synthesis_sdc w]
puts -nonewline $channel $text
close $channel

set_thread_count $threads
read_sdc -read_dir /opt/signoff $synthesis_sdc

synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/slrx.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
