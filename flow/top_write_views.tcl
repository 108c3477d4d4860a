# VIEWS OF THE ROUTED TOP
# One session for each view, so that each Liberty file takes the clock-to-output
# of its own corner. The partitions are read by their views of the same corner.
set view $::env(VIEW)

if { $view == "lef" } {
  read_db $::env(RESULTS)/6_final.odb
  write_abstract_lef -bloat_occupied_layers views/chautauqua.lef
  source $::env(FLOW_DIR)/top_lef_outline.tcl
  exit
}

switch $view {
  slow    { set libraries $::env(CELL_LIBS) }
  typical { set libraries $::env(TYPICAL_CELL_LIBS) }
  fast    { set libraries $::env(FAST_CELL_LIBS) }
}
foreach partition $::env(PARTITION_VIEWS) {
  lappend libraries ${partition}_$view.lib
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS)/6_final.odb

# Without the input driving cell, which the chip counts at its own level
set ::no_driving_cell 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef
report_clock_latency -digits 1
write_timing_model -library_name chautauqua_$view views/chautauqua_$view.lib
