# VIEWS OF THE ROUTED PARTITION
# One session for each view: with several corners loaded, a fast view would
# take the slow clock-to-output.
set level $::env(LEVEL)
set view $::env(VIEW)

if { $view == "lef" } {
  read_db $::env(RESULTS)/6_final.odb
  write_abstract_lef -bloat_occupied_layers views/$level.lef
  exit
}

switch $view {
  slow    { set libraries $::env(CELL_LIBS) }
  typical { set libraries $::env(TYPICAL_CELL_LIBS) }
  fast    { set libraries $::env(FAST_CELL_LIBS) }
}
foreach library [concat $libraries $::env(EXTRA_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS)/6_final.odb

# The views are timed without the input driving cell, which would otherwise
# count into every arc and be counted again at the top. The tree is built, so
# the port delays follow the registers' mean clock arrival.
set ::no_driving_cell 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef
report_clock_latency -digits 1
write_timing_model -library_name ${level}_$view views/${level}_$view.lib
