export DESIGN_NAME     = crosstalk
export DESIGN_NICKNAME = crosstalk
include $(FLOW_DIR)/common.mk

# FLOORPLAN
# Sized for 50% from the first synthesis, which is far above the plan's
# estimate. The lane's outline should match it, so that the six slots of the
# top are equal.
export DIE_AREA  = 0 0 108.000 108.000
export CORE_AREA = 1.080 1.080 106.920 106.920
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL     = $(FLOW_DIR)/crosstalk/pins.tcl
export PDN_TCL           = $(FLOW_DIR)/partition_pdn.tcl

# SCAN
export SCAN_CHAINS = core_clk:0 core_clk:1 core_clk:2 core_clk:3

# PLACEMENT
export PLACE_DENSITY = 0.58
