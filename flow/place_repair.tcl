# SETUP REPAIR AT PLACEMENT
# The resize step only buffers for slew, load and length, which leaves long
# top-level wires with slow repeaters. A placement that misses setup is
# repaired here on placement parasitics, with logic and pins kept, and its
# cells are legalized again. One that meets is left alone: the repair would
# spend the spare slack on threshold swaps and raise the SLVT share.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
if { [sta::worst_slack_cmd max] < 0 } {
  repair_timing -setup -skip_pin_swap -verbose
  detailed_placement
  optimize_mirroring
  estimate_parasitics -placement
}
report_wns
report_tns
