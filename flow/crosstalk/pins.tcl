source $::env(FLOW_DIR)/floorplan_util.tcl

# The partition lies under u_lane1 and between u_lane2 (west) and u_lane3
# (east). u_lane0 meets it across the row channel at its north-west corner.

# NORTH: LANES 0 AND 1, CLOCK, REGISTER BUS
# Lane 1's ports lie under the same ports of u_lane1. The clock and the
# register bus come along the row channel. The register bus ends west of the
# notch's inner corner (0.543 of the width), where the row channel is still
# 10.8 um high: east of it the channel is 7.02 um and already carries the
# buses to u_lane3 and the slot.
place_ports_on_side north 0.01 0.09 {lane0_sample* lane0_error* lane0_freeze lane0_correction*}
place_ports_on_side north 0.12 0.36 {lane1_sample* lane1_error* lane1_freeze lane1_correction*}
place_ports_on_side north 0.38 0.40 {core_rst_n core_clk scan_en}
place_ports_on_side north 0.41 0.53 {reg_*}

# WEST: LANE 2
place_ports_on_side west 0.55 0.97 {lane2_sample* lane2_error* lane2_freeze lane2_correction*}

# EAST: LANE 3
place_ports_on_side east 0.55 0.97 {lane3_sample* lane3_error* lane3_freeze lane3_correction*}

# SOUTH: SCAN
place_ports_on_side south 0.04 0.18 {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
place_ports_on_side south 0.82 0.96 {scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
