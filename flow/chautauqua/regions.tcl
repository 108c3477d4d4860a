source $::env(FLOW_DIR)/chautauqua/geometry.tcl

# TOP LOGIC REGIONS
# The top's own logic follows its data. Each deskew stream's port registers
# and marker detector sit by the deskew pins of their lane, the search,
# framer and core registers in the slot, and the AXI slave under its pins.
# A region is a fence that no other cell may enter, so the smaller ones are
# sized for their cells at REGION_DENSITY and leave the rest of the channel
# to repeaters.
global density
set density $::env(REGION_DENSITY)

# Band of the given width beside a partition's face, centred on a height and
# tall enough for its cells at the region density
proc band { prefixes x0 x1 middle low high } {
  global density
  set height [expr { [area_of [members_of $prefixes]] / $density / ($x1 - $x0) }]
  set y0 [expr { max($low, min($middle - $height / 2, $high - $height)) }]
  return [list $x0 $y0 $x1 [expr { $y0 + $height }]]
}

# DESKEW STREAMS
# Streams 0 and 2 stand in the channel east of their lane, stream 1 in the
# strip between u_lane1 and the notch. Stream 3 joins the slot, which lies
# against u_lane3's east face.
foreach lane {0 1 2} {
  lassign [planned_box u_lane$lane] lane_x0 lane_y0 lane_x1 lane_y1
  set east_edge [expr { $lane == 1 ? $notch_x : $lane_x1 + $channel - $halo }]
  set middle [partition_pins_middle u_lane$lane deskew_*]
  fence stream$lane [list "g_stream\[$lane\]."] {*}[band [list "g_stream\[$lane\]."] \
    [expr { $lane_x1 + $halo }] $east_edge $middle $lane_y0 $lane_y1]
}

# SLOT
# The bottom of the slot is left to the decoder's port buffers and the top
# to those of pair 3's upstream pins.
lassign [planned_box u_lane3] lane_x0 lane_y0 lane_x1 lane_y1
fence slot {u_search. u_framer. u_registers. g_stream[3].} \
  [expr { $lane_x1 + $halo }] 6.0 $die_width [expr { $notch_y - 5.0 }]

# AXI SLAVE
lassign [planned_box u_lane1] lane_x0 lane_y0 lane_x1 lane_y1
fence host {u_axi.} {*}[band {u_axi.} [expr { $lane_x1 + $halo }] $notch_x \
  $die_height $lane_y0 $die_height]
