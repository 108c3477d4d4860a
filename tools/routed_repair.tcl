# REPAIR ON EXTRACTED WIRES
# Hold repair at global route stops short of its margin (RSZ-0064) at some
# registers fed by input ports, and the routed wires take another 6 to 7 ps
# from them. repair_routed_timing pads them on extracted parasitics, at both
# corners, and routes the changed nets again. The margins cover the gap to
# the sign-off extraction, which has stayed within 1 ps.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
# Nothing is extracted after the repair, because extraction drops the
# router's patches and the stage writes its database next.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
