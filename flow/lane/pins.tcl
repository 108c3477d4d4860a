source $::env(FLOW_DIR)/floorplan_util.tcl

# SOUTH: CROSSTALK, CLOCK AND SCAN
# Chains 0 and 1 fill the west half of the lane, 2 and 3 the east half.
place_ports_on_side south 0.04 0.18 {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
place_ports_on_side south 0.22 0.46 {crosstalk_sample* crosstalk_error* crosstalk_freeze}
place_ports_on_side south 0.47 0.53 {core_rst_n core_clk scan_en}
place_ports_on_side south 0.54 0.78 {crosstalk_correction*}
place_ports_on_side south 0.82 0.96 {scan_in[2] scan_out[2] scan_in[3] scan_out[3]}

# WEST: ADC
# Low on the face, next to the crosstalk face: every lane has that face on the
# row channel, which pairs 1 and 3 follow from the west edge.
place_ports_on_side west 0.03 0.25 {adc_data* adc_valid}

# EAST: REGISTER BUS, DESKEW STREAM, UPSTREAM
place_ports_on_side east 0.04 0.50 {reg_*}
place_ports_on_side east 0.54 0.64 {deskew_*}
place_ports_on_side east 0.93 0.97 {upstream_*}
