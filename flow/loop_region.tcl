# DFE LOOP REGION
# The cells of the one-cycle DFE loop get a fence of their own at lower
# density, centred where the first placement put them, so that the loop's
# registers, select and wires stay short inside the dense FFE tree.
set block [ord::get_db_block]
set loop_cells {}
set area 0.0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if { [string match $::env(LOOP_REGION_CELLS) [$inst getName]] } {
    set master [$inst getMaster]
    lappend loop_cells $inst
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    lassign [location_of $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
}
if { [llength $loop_cells] == 0 } {
  error "no cell matches $::env(LOOP_REGION_CELLS)"
}

set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set side [expr { sqrt($area / $::env(LOOP_REGION_DENSITY)) }]
set half_rows [expr { int(ceil($side / $row_height / 2)) }]
set half_sites [expr { int(ceil($side / $site_width / 2)) }]
set centre_x [expr { $sum_x / [llength $loop_cells] }]
set centre_y [expr { $sum_y / [llength $loop_cells] }]

# Snap to rows and sites, and keep the fence inside the core
set row_index [expr { round(($centre_y - [$core yMin]) / double($row_height)) }]
set row_index [expr { max($half_rows, min($row_index, ([$core dy] / $row_height) - $half_rows)) }]
set site_index [expr { round(($centre_x - [$core xMin]) / double($site_width)) }]
set site_index [expr { max($half_sites, min($site_index, ([$core dx] / $site_width) - $half_sites)) }]
set x0 [expr { [$core xMin] + ($site_index - $half_sites) * $site_width }]
set x1 [expr { [$core xMin] + ($site_index + $half_sites) * $site_width }]
set y0 [expr { [$core yMin] + ($row_index - $half_rows) * $row_height }]
set y1 [expr { [$core yMin] + ($row_index + $half_rows) * $row_height }]

set region [odb::dbRegion_create $block loop_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region loop_group]
foreach inst $loop_cells {
  $group addInst $inst
}
puts [format "Loop region: %d cells, %.1f um2 of cells in %.2f x %.2f um at (%.2f, %.2f)" \
  [llength $loop_cells] [expr { $area / pow([$block getDbUnitsPerMicron], 2) }] \
  [microns [expr { $x1 - $x0 }]] [microns [expr { $y1 - $y0 }]] [microns $x0] [microns $y0]]
