# PARTITION VIEWS
# One session for each view: with several corners loaded, a fast view would
# take the slow clock-to-output.
set level $::env(LEVEL)
set view $::env(VIEW)

if { $view == "lef" } {
  read_db $::env(RESULTS)/3_place.odb
  write_abstract_lef -bloat_occupied_layers abstract/$level.lef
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
read_db $::env(RESULTS)/3_place.odb
# The views are timed without the input driving cell, which would otherwise
# count into every arc and be counted again at the top.
set ::no_driving_cell 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view abstract/${level}_$view.lib
