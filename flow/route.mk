# LEVEL
# The level's own configuration comes first, so the stages before the tree
# see exactly what they saw when they ran.
include $(FLOW_DIR)/$(LEVEL)/config.mk

# CORNERS
# Repair sees the slow and the fast corner at once. The SRAM has one typical
# view, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flat timing across the levels reads hold a few ps worse than the partition
# alone, and the final report reads the SPEF once for both corners.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# CLOCK TREE
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4

# FINISH
# The static drop is judged at sign-off from the real feed points, so the
# final report leaves out its own analysis.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# The SRAM's GDS is an empty cell.
export GDS_ALLOW_EMPTY = fake.*
