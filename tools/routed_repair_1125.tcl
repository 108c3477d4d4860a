# REPAIR ON EXTRACTED WIRES, SPEED GRADE 1,125 MHz
# As routed_repair.tcl, with the setup margin that the level asks for
# (ROUTED_SETUP_MARGIN, ps) and 5% of every slew limit in hand when a limit
# is broken.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
# Port delays count from the registers' mean clock arrival. The constraints
# carried from the tree name the register that was at the mean then, and
# repair and routing move it (a scan input of the top read 21 ps more slack
# than on the routed design), so the port delays are set again from the
# constraints on the routed design.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 5 \
  -design_args [list -slew_margin 5] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
