source $::env(FLOW_DIR)/floorplan_util.tcl

set die [[ord::get_db_block] getDieArea]
set width  [microns [$die xMax]]
set height [microns [$die yMax]]

# WEST: ADC, CLOCKS AND RESETS
# Pairs 0 and 2 face their lanes. Pairs 1 and 3 and the clocks run along the
# channel between the two rows.
place_ports_between 0 [expr { 0.08 * $height }] 0 [expr { 0.38 * $height }] \
  [ports_matching {adc2_*}] M4
place_ports_between 0 [expr { 0.39 * $height }] 0 [expr { 0.48 * $height }] \
  [ports_matching {adc3_*}] M4
place_ports_between 0 [expr { 0.485 * $height }] 0 [expr { 0.515 * $height }] \
  [ports_matching {core_rst_n core_clk cfg_clk cfg_rst_n}] M4
place_ports_between 0 [expr { 0.52 * $height }] 0 [expr { 0.61 * $height }] \
  [ports_matching {adc1_*}] M4
place_ports_between 0 [expr { 0.62 * $height }] 0 [expr { 0.92 * $height }] \
  [ports_matching {adc0_*}] M4

# NORTH: AXI4-LITE
place_ports_between [expr { 0.03 * $width }] $height [expr { 0.47 * $width }] $height \
  [ports_matching {s_axi_*}] M5

# NOTCH: UPSTREAM SYMBOLS, EACH NEAREST ITS LANE
# The pins stand just inside the inner edges, half a pin length in.
set inside 0.042
set notch_x [expr { 0.5 * $width - $inside }]
set notch_y [expr { 0.5 * $height - $inside }]
place_ports_between $notch_x [expr { 0.80 * $height }] $notch_x [expr { 0.84 * $height }] \
  [ports_matching {upstream0_*}] M4 0
place_ports_between $notch_x [expr { 0.56 * $height }] $notch_x [expr { 0.60 * $height }] \
  [ports_matching {upstream1_*}] M4 0
place_ports_between [expr { 0.51 * $width }] $notch_y [expr { 0.53 * $width }] $notch_y \
  [ports_matching {upstream2_*}] M5 0
place_ports_between [expr { 0.61 * $width }] $notch_y [expr { 0.64 * $width }] $notch_y \
  [ports_matching {upstream3_*}] M5 0

# SOUTH: SCAN IN THE WEST PART, DECODER UNDER THE TOP LOGIC
place_ports_between [expr { 0.02 * $width }] 0 [expr { 0.23 * $width }] 0 \
  [ports_matching {scan_en scan_in* scan_out*}] M5
place_ports_between [expr { 0.78 * $width }] 0 [expr { 0.97 * $width }] 0 \
  [ports_matching {decoder_*}] M5
