source $::env(FLOW_DIR)/floorplan_util.tcl

# The partition sits below u_lane1, between u_lane2 (west) and u_lane3
# (east), and touches u_lane0 at its north-west corner.

# NORTH: LANES 0 AND 1
place_ports_on_side north 0.03 0.47 {lane0_sample* lane0_error* lane0_freeze lane0_correction*}
place_ports_on_side north 0.53 0.97 {lane1_sample* lane1_error* lane1_freeze lane1_correction*}

# WEST: LANE 2
place_ports_on_side west 0.50 0.96 {lane2_sample* lane2_error* lane2_freeze lane2_correction*}

# EAST: LANE 3 AND REGISTER BUS
place_ports_on_side east 0.50 0.96 {lane3_sample* lane3_error* lane3_freeze lane3_correction*}
place_ports_on_side east 0.04 0.46 {reg_*}

# SOUTH: CLOCK, RESET AND SCAN
place_ports_on_side south 0.04 0.18 {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
place_ports_on_side south 0.47 0.53 {core_rst_n core_clk scan_en}
place_ports_on_side south 0.82 0.96 {scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
