source $::env(FLOW_DIR)/chautauqua/geometry.tcl

# WEST: ADC, CLOCKS AND RESETS
# Pairs 0 and 2 stand level with their lane's own ADC pins. Pairs 1 and 3,
# the clocks and the resets enter at the row channel and follow it, pair 1
# on the side of the north row and pair 3 on the side of the south row.
foreach pair {0 2} {
  foreach port [ports_matching adc${pair}_*] {
    lassign [partition_pin_location u_lane$pair [string map [list adc$pair adc] $port]] x y
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
}
set row_channel [expr { $south_row + $lane_height }]
place_ports_between 0 [expr { $row_channel + 0.5 }] 0 [expr { $row_channel + 4.5 }] \
  [ports_matching {adc3_*}] M4
place_ports_between 0 [expr { $row_channel + 4.8 }] 0 [expr { $row_channel + 6.0 }] \
  [ports_matching {core_rst_n core_clk cfg_clk cfg_rst_n}] M4
place_ports_between 0 [expr { $row_channel + 6.3 }] 0 [expr { $row_channel + 10.3 }] \
  [ports_matching {adc1_*}] M4

# NORTH: AXI4-LITE
# Over the strip between u_lane1 and the notch, where the slave sits
place_ports_between [expr { $notch_x - 45.0 }] $die_height [expr { $notch_x - 1.0 }] $die_height \
  [ports_matching {s_axi_*}] M5

# NOTCH: UPSTREAM SYMBOLS
# Pair 1 is level with u_lane1's upstream pins. Pair 0 enters at the north
# margin, which it follows west to the channel beside u_lane0. Pair 2 enters
# at the inner corner, the point nearest u_lane2, and pair 3 just east of
# u_lane3.
# The notch is an obstruction on every layer, and a pin that ends on it
# breaks the spacing to wide metal (0.072 um on M4), so the pins on the inner
# edges end 0.096 um short of them. The pin placer moves no pin there onto a
# track, so each is put on the track nearest its share of the span.
set inside [expr { 0.096 + 0.042 }]
proc place_ports_on_tracks { axis from to fixed ports layer } {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set place [expr { ($from + ($to - $from) * ($index + 0.5) / $count) * $unit }]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
      if { abs($track - $place) < abs($nearest - $place) } {
        set nearest $track
      }
    }
    set place [expr { double($nearest) / $unit }]
    set location [expr { $axis == "x" ? [list $place $fixed] : [list $fixed $place] }]
    place_pin -pin_name $port -layer $layer -location $location
    incr index
  }
}
foreach pair {0 1 2 3} {
  set ports($pair) [ports_matching upstream${pair}_*]
}
set level [partition_pins_middle u_lane1 upstream_symbol*]
place_ports_on_tracks y [expr { $level - 0.6 }] [expr { $level + 0.6 }] \
  [expr { $notch_x - $inside }] $ports(1) M4
place_ports_on_tracks y [expr { $die_height - $north_margin + 0.3 }] [expr { $die_height - 0.3 }] \
  [expr { $notch_x - $inside }] $ports(0) M4
place_ports_on_tracks x [expr { $notch_x + 0.5 }] [expr { $notch_x + 1.5 }] \
  [expr { $notch_y - $inside }] $ports(2) M5
set lane3_east [lindex [planned_box u_lane3] 2]
# Pair 3 keeps clear of the M5 supply straps that end under the notch.
place_ports_on_tracks x [expr { $lane3_east + 1.5 }] [expr { $lane3_east + 2.0 }] \
  [expr { $notch_y - $inside }] $ports(3) M5

# SOUTH: DECODER UNDER THE SLOT
place_ports_between [expr { $lane3_east + 1.0 }] 0 [expr { $die_width - 1.0 }] 0 \
  [ports_matching {decoder_*}] M5

# SOUTH: SCAN IN THE WEST HALF
# Each chain's pins stand under the partition pin that they feed, or at the
# middle of the south edge for a partition beyond it. The top's own chains and
# scan_en take the last places. Pins closer than the pitch are pushed east.
set pitch 0.48
set targets {}
for { set chain 0 } { $chain < 20 } { incr chain } {
  if { $chain < 16 } {
    set partition u_lane[expr { $chain / 4 }]
    set pin "scan_in\[[expr { $chain % 4 }]\]"
  } else {
    set partition u_crosstalk
    set pin "scan_in\[[expr { $chain - 16 }]\]"
  }
  set x [lindex [partition_pin_location $partition $pin] 0]
  lappend targets [list $chain [expr { min($x, $notch_x - 14.0) }]]
}
lappend targets [list 20 [expr { $notch_x - 5.0 }]] [list 21 [expr { $notch_x - 4.0 }]]
set next 1.0
foreach target [lsort -real -index 1 $targets] {
  lassign $target chain x
  set x [expr { max($x, $next) }]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr { $x + $pitch }] 0] \
    -force_to_die_boundary
  set next [expr { $x + 2 * $pitch }]
}
if { $next > $notch_x - 1.0 } {
  error "scan pins reach past the middle of the south edge"
}
place_pin -pin_name scan_en -layer M5 -location [list [expr { $notch_x - 1.0 }] 0] -force_to_die_boundary
