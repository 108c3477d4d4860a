# Settings of the routed top, from the clock tree on
include $(FLOW_DIR)/route.mk

# CORNERS
# Each corner takes the partitions' view of that corner.
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(foreach part,lane crosstalk,$(BUILD_DIR)/$(part)/$(PARTITION_VIEWS)/$(part)_fast.lib)

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/chautauqua/clock_tree.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/chautauqua/global_route.tcl

# FINISH
export ADDITIONAL_GDS = $(foreach part,lane crosstalk,$(BUILD_DIR)/$(part)/final.gds)
