# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, so repair sees no slew on its
# buffer tree, while sign-off reads the tree's slews in every mode: a buffer
# that setup repair left driving twenty inverters of the tree came out at
# 322 ps at the slow corner, over the 320 ps limit. The tree is repaired
# here with scan_en free, before detailed routing, and held again after.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
