# REPAIR ON EXTRACTED WIRES, SPEED GRADE 1,125 MHz
# As routed_repair.tcl, with the setup margin that the level asks for
# (ROUTED_SETUP_MARGIN, ps) and 5% of every slew limit in hand when a limit
# is broken.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 5 \
  -design_args [list -slew_margin 5] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
