source $::env(FLOW_DIR)/floorplan_util.tcl

# SPARE CELLS IN FENCES
# A cluster of spare cells that overlaps a fence joins the fence's group, and
# the fence grows to take in the whole cluster, so that no cell of another
# group stands inside a fence and the fence's own cells keep their room.
set block [ord::get_db_block]

proc cluster_of { inst } {
  if { [regexp {^spare_(?:tie_)?([0-9]+)_[0-9]+$} [$inst getName] -> cluster] } {
    return $cluster
  }
  return ""
}

set clusters [dict create]
foreach inst [$block getInsts] {
  set cluster [cluster_of $inst]
  if { $cluster != "" } {
    dict lappend clusters $cluster $inst
  }
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc corners { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set fences {}
foreach region [$block getRegions] {
  if { [llength [$region getGroups]] > 0 } {
    lappend fences [list [$region getName] [corners [lindex [$region getBoundaries] 0]]]
  }
}

foreach fence $fences {
  lassign $fence name box
  set joining {}
  dict for {cluster insts} $clusters {
    foreach inst $insts {
      if { [overlaps [corners [$inst getBBox]] $box] } {
        lappend joining $cluster
        break
      }
    }
  }
  if { [llength $joining] == 0 } {
    continue
  }

  lassign $box x0 y0 x1 y1
  set spares {}
  foreach cluster $joining {
    foreach inst [dict get $clusters $cluster] {
      lassign [corners [$inst getBBox]] cx0 cy0 cx1 cy1
      set x0 [expr { min($x0, $cx0) }]
      set y0 [expr { min($y0, $cy0) }]
      set x1 [expr { max($x1, $cx1) }]
      set y1 [expr { max($y1, $cy1) }]
      lappend spares $inst
    }
  }
  foreach other $fences {
    if { [lindex $other 0] != $name && [overlaps [list $x0 $y0 $x1 $y1] [lindex $other 1]] } {
      error "fence $name grown for spare clusters $joining would overlap [lindex $other 0]"
    }
  }

  # A region's box can't be changed, so a grown fence is made again.
  set region [$block findRegion $name]
  set type [$region getRegionType]
  set group [lindex [$region getGroups] 0]
  set group_name [$group getName]
  set members [$group getInsts]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $group_name]
  foreach inst [concat $members $spares] {
    $group addInst $inst
  }

  set fence_area [expr { [microns [expr { $x1 - $x0 }]] * [microns [expr { $y1 - $y0 }]] }]
  puts [format "Fence %s: spare clusters %s join, %.2f x %.2f um at (%.2f, %.2f), %.1f of %.1f um2 with %.1f um2 of spares (%.0f%%)" \
    $name [join [lsort -integer $joining] ,] [microns [expr { $x1 - $x0 }]] [microns [expr { $y1 - $y0 }]] \
    [microns $x0] [microns $y0] [area_of [concat $members $spares]] $fence_area [area_of $spares] \
    [expr { 100.0 * [area_of [concat $members $spares]] / $fence_area }]]
}
