set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their names and polarity, so that the netlist is provable
# and the sign-off register check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells keep the path of their module in their names, so that the floorplan
# can find a block's logic by pattern.
set_keep_hierarchy -all -across

# SOURCES
if { $::env(SYNTH_RESETS) != "" } {
  set_reset_inputs $::env(SYNTH_RESETS)
}
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages

write_netlist -flat -paths $::env(SYNTH_NETLIST)
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
