source $::env(FLOW_DIR)/floorplan_util.tcl

# FIRST GLOBAL PLACEMENT
# Only for locations: the chains are stitched and the loop region is set
# from it, and the timing-driven placement then starts anew.
global_placement -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/scan_stitch.tcl

if { [info exists ::env(LOOP_REGION_CELLS)] } {
  source $::env(FLOW_DIR)/loop_region.tcl
}
