export DESIGN_NAME     = chautauqua
export DESIGN_NICKNAME = chautauqua
include $(FLOW_DIR)/common.mk

# FLOORPLAN
# An L of six equal slots, 117.72 um square: u_lane0 and u_lane1 in the
# north-west quarter, u_lane2, u_crosstalk, u_lane3 and the top logic along the
# south. The notch is the north-east quarter. Each partition is centred in its
# slot; the largest leaves 9.72 um channels and half that at the die edge.
export DIE_AREA  = 0 0 470.88 0 470.88 117.72 235.44 117.72 235.44 235.44 0 235.44
# Under the notch the rows stop one row short of it: a supply rail on the inner
# edge of the polygon is not drawn, which leaves the cells of that row open.
export CORE_AREA = 0 0 470.88 0 470.88 117.45 235.44 117.45 235.44 235.44 0 235.44
export MAX_ROUTING_LAYER   = M7
export FOOTPRINT_TCL       = $(FLOW_DIR)/chautauqua/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/chautauqua/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/chautauqua/pdn.tcl
export ADDITIONAL_LEFS     = $(foreach part,lane crosstalk,$(BUILD_DIR)/$(part)/abstract/$(part).lef)
export ADDITIONAL_LIBS     = $(foreach part,lane crosstalk,$(BUILD_DIR)/$(part)/abstract/$(part)_slow.lib)

# SCAN
export SCAN_CHAINS = core_clk:20 cfg_clk:21

# PLACEMENT
export PLACE_DENSITY = 0.45
