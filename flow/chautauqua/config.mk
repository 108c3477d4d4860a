export DESIGN_NAME     = chautauqua
export DESIGN_NICKNAME = chautauqua
include $(FLOW_DIR)/common.mk

# FLOORPLAN
# An L, two lanes high: u_lane2, u_crosstalk, u_lane3 and the top-logic slot
# along the south, u_lane0 and u_lane1 in the north-west quarter, the notch
# the north-east quarter. geometry.tcl derives the partitions' places from
# their views and holds this die to them:
#   width  2.16 + 72.36 + 10.8 + 151.2 + 10.8 + 72.36 + 15.12 = 334.80
#   height 1.08 + 72.36 + 10.8 + 72.36 + 4.32                 = 160.92
export DIE_AREA  = 0 0 334.80 0 334.80 80.46 167.40 80.46 167.40 160.92 0 160.92
# Under the notch the rows stop one row short of it: a supply rail on the inner
# edge of the polygon is not drawn, which leaves the cells of that row open.
export CORE_AREA = 0 0 334.80 0 334.80 80.19 167.40 80.19 167.40 160.92 0 160.92
export MAX_ROUTING_LAYER   = M7
export FOOTPRINT_TCL       = $(FLOW_DIR)/chautauqua/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/chautauqua/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/chautauqua/regions.tcl
export PDN_TCL             = $(FLOW_DIR)/chautauqua/pdn.tcl
# The rows already stop 1 um short of each partition. The macro placer's own
# halos (10 um by default) would be soft blockages over every channel.
export MACRO_PLACE_HALO    = 0 0
# The partitions' placed abstracts serve the placed top. The routed top reads
# the views of the routed partitions (PARTITION_VIEWS = views).
export PARTITION_VIEWS    ?= abstract
export ADDITIONAL_LEFS     = $(foreach part,lane crosstalk,$(BUILD_DIR)/$(part)/$(PARTITION_VIEWS)/$(part).lef)
export ADDITIONAL_LIBS     = $(foreach part,lane crosstalk,$(BUILD_DIR)/$(part)/$(PARTITION_VIEWS)/$(part)_slow.lib)

# SCAN
export SCAN_CHAINS = core_clk:20 cfg_clk:21

# PLACEMENT
export PLACE_DENSITY  = 0.45
export REGION_DENSITY = 0.50
