export DESIGN_NAME     = crosstalk
export DESIGN_NICKNAME = crosstalk
include $(FLOW_DIR)/common.mk

# FLOORPLAN
# One lane high and about two lanes wide, so that it fills the south row
# between u_lane2 and u_lane3 and lies under u_lane1. The width holds the
# synthesized cells at 50% in a core of the lane's height.
export DIE_AREA  = 0 0 151.200 72.360
export CORE_AREA = 1.080 1.080 150.120 71.280
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL     = $(FLOW_DIR)/crosstalk/pins.tcl
export PDN_TCL           = $(FLOW_DIR)/partition_pdn.tcl

# SCAN
export SCAN_CHAINS = core_clk:0 core_clk:1 core_clk:2 core_clk:3

# PLACEMENT
export PLACE_DENSITY = 0.58
