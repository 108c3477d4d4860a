export DESIGN_NAME     = lane
export DESIGN_NICKNAME = lane
include $(FLOW_DIR)/common.mk

# FLOORPLAN
# The outline was sized for the final revision at 8% above the base lane and
# 54%, so the base lane starts near 50%. The canceller came out at 32% of the
# base lane, so the final lane has 12 FFE taps and starts near 55%.
export DIE_AREA  = 0 0 72.360 72.360
export CORE_AREA = 1.080 1.080 71.280 71.280
export MAX_ROUTING_LAYER   = M6
export FOOTPRINT_TCL       = $(FLOW_DIR)/lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lane/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/partition_pdn.tcl
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS     = $(LIB_DIR)/fakeregfile_32x46.lib

# SCAN
export SCAN_CHAINS = core_clk:0 core_clk:1 core_clk:2 core_clk:3

# PLACEMENT
export PLACE_DENSITY      = 0.62
export LOOP_REGION_CELLS  = *u_dfe.u_loop.*
export LOOP_REGION_DENSITY = 0.45
