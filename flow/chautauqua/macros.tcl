source $::env(FLOW_DIR)/floorplan_util.tcl

# PARTITION SLOTS
# The die is four slots wide and two high. Each partition is centred in its
# slot. Lanes in the north row stand N, lanes in the south row FS, so that
# every lane's crosstalk face (south in N) meets the channel between the rows.
set die [[ord::get_db_block] getDieArea]
set slot_width  [expr { [microns [$die xMax]] / 4 }]
set slot_height [expr { [microns [$die yMax]] / 2 }]

proc place_in_slot { inst column row orientation } {
  global slot_width slot_height
  set master [$inst getMaster]
  set x [expr { ($column + 0.5) * $slot_width - [microns [$master getWidth]] / 2 }]
  set y [expr { ($row + 0.5) * $slot_height - [microns [$master getHeight]] / 2 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set lanes {}
foreach item [lsort -dictionary -index 0 [lmap inst [instances_of_master lane] {
    list [$inst getName] $inst }]] {
  lappend lanes [lindex $item 1]
}
set crosstalk [instances_of_master crosstalk]
if { [llength $lanes] != 4 || [llength $crosstalk] != 1 } {
  error "expected four lanes and one crosstalk partition"
}

place_in_slot [lindex $lanes 0] 0 1 R0
place_in_slot [lindex $lanes 1] 1 1 R0
place_in_slot [lindex $lanes 2] 0 0 MX
place_in_slot $crosstalk        1 0 R0
place_in_slot [lindex $lanes 3] 2 0 MX
