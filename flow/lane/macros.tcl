source $::env(FLOW_DIR)/floorplan_util.tcl

# DESKEW SRAM
# Flush with the east core edge, between the deskew and upstream pins, with its
# pins (west edge, M4) facing the logic.
set core [[ord::get_db_block] getCoreArea]
foreach sram [instances_of_master fakeregfile_32x46] {
  set master [$sram getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set x [expr { [microns [$core xMax]] - $width }]
  set y [expr { [microns [$core yMin]] + 0.68 * ([microns [$core yMax]] - [microns [$core yMin]]) }]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0

  # Room for the hold buffers on the address, data and enable pins
  set box [$sram getBBox]
  create_blockage -region [list [expr { [microns [$box xMin]] - 7.5 }] [microns [$box yMin]] \
    [expr { [microns [$box xMin]] - 1.5 }] [microns [$box yMax]]] -max_density 50
}
