# SETTINGS SHARED BY EVERY LEVEL
# FLOW_DIR, BUILD_DIR, SDC_FILE and SYNTH_NETLIST_FILES come from the make command line.

export PLATFORM      = asap7
export CORNER        = WC
# LVT first: it gives the flops, clock buffers, taps and fill
export ASAP7_USE_VT  = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS    = 0
