source $::env(FLOW_DIR)/floorplan_util.tcl

# TOP FLOORPLAN
# Both rows are one lane high. The south row holds u_lane2, u_crosstalk and
# u_lane3, west to east, and then the top-logic slot. The north row holds
# u_lane0 and u_lane1 in the north-west quarter, and the notch is the
# north-east quarter. The partitions' sizes come from their views, and the
# die in config.mk must agree with them. The flow's hooks run inside procs,
# so the figures are declared global for the procs below and the other hooks.
global channel west_margin south_margin north_margin slot_width halo block \
  lane_width lane_height crosstalk_width crosstalk_height die_width die_height \
  south_row north_row west_column middle_column lane3_column notch_x notch_y plan
set channel      10.80  ;# between partitions, and between the rows
set west_margin   2.16  ;# room for the ADC port buffers
set south_margin  1.08  ;# pins only
set north_margin  4.32  ;# AXI wires, and a wider row channel under the notch
set slot_width   15.12  ;# top logic east of u_lane3
set halo          1.08  ;# regions keep this far from a partition, past its row halo

set block [ord::get_db_block]

proc partition_size { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [partition_size u_lane0] lane_width lane_height
lassign [partition_size u_crosstalk] crosstalk_width crosstalk_height
if { abs($crosstalk_height - $lane_height) > 0.001 } {
  error "u_crosstalk is $crosstalk_height um high, the lanes $lane_height um"
}

set die_width [expr { $west_margin + $lane_width + $channel + $crosstalk_width + $channel
                      + $lane_width + $slot_width }]
set die_height [expr { $south_margin + 2 * $lane_height + $channel + $north_margin }]
set die [$block getDieArea]
if { abs([microns [$die xMax]] - $die_width) > 0.001 || abs([microns [$die yMax]] - $die_height) > 0.001 } {
  error [format "the die is %.3f x %.3f um, the partitions need %.3f x %.3f um" \
    [microns [$die xMax]] [microns [$die yMax]] $die_width $die_height]
}

set south_row $south_margin
set north_row [expr { $south_margin + $lane_height + $channel }]
set west_column $west_margin
set middle_column [expr { $west_margin + $lane_width + $channel }]
set lane3_column [expr { $middle_column + $crosstalk_width + $channel }]
set notch_x [expr { $die_width / 2 }]
set notch_y [expr { $die_height / 2 }]
if { $middle_column + $lane_width > $notch_x } {
  error "u_lane1 reaches into the notch"
}

# Lower-left corner and orientation of each partition. Lanes in the north
# row stand N and those in the south row FS, so that every crosstalk face
# (south in N) meets the row channel.
set plan [dict create \
  u_lane0     [list $west_column   $north_row R0] \
  u_lane1     [list $middle_column $north_row R0] \
  u_lane2     [list $west_column   $south_row MX] \
  u_crosstalk [list $middle_column $south_row R0] \
  u_lane3     [list $lane3_column  $south_row MX]]

proc planned_box { name } {
  global plan
  lassign [dict get $plan $name] x y
  lassign [partition_size $name] width height
  return [list $x $y [expr { $x + $width }] [expr { $y + $height }]]
}

# Where a partition's pin will stand on the die, from its view and the plan
proc partition_pin_location { name pin } {
  global plan
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set term [$master findMTerm $pin]
  if { $term == "NULL" } {
    error "[$master getName] has no pin $pin"
  }
  set box [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getBox]
  set pin_x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set pin_y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  lassign [dict get $plan $name] x y orientation
  if { $orientation == "MX" } {
    set pin_y [expr { [microns [$master getHeight]] - $pin_y }]
  }
  return [list [expr { $x + $pin_x }] [expr { $y + $pin_y }]]
}

# Mean height of the partition pins that match the pattern
proc partition_pins_middle { name pattern } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set sum 0.0
  set count 0
  foreach term [$master getMTerms] {
    if { [string match $pattern [$term getName]] } {
      set sum [expr { $sum + [lindex [partition_pin_location $name [$term getName]] 1] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no pin of $name matches $pattern"
  }
  return [expr { $sum / $count }]
}
