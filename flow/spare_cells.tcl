source $::env(FLOW_DIR)/floorplan_util.tcl

# SPARE CELLS
# Placed fixed after the taps and the power grid, so that they overlap
# nothing. A spare flop's clock is the level's clock net, so that the tree
# builder hangs it at a nearby leaf, and its scan input is left for the
# stitch by location, so that only D is tied. Flops get no dont_touch, which
# would stop the tree builder at them.
global block unit gates suffix flop_master ties_per_net scan_enable spare_count spare_area
global rows row_height site_width
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# CLUSTER CONTENTS
# The gates are of the flops' threshold, which is the design's most common
# scan flop. A tie serves at most ties_per_net inputs.
set gates {INVx1 INVx1 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1
  XOR2x2 XNOR2x2 FAx1}
set flops_per_cluster 2
set ties_per_net 12

set flop_count [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match SDFH* $name] } {
    dict incr flop_count $name
  }
}
if { [dict size $flop_count] == 0 } {
  error "no scan flop to take the spares' type from"
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_count] 0]
regexp {_(ASAP7_75t_[A-Z]+)$} $flop_master -> suffix

proc master_named { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "no cell $name"
  }
  return $master
}

proc clock_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "no clock port $name"
  }
  return [$bterm getNet]
}

set scan_enable [[$block findBTerm scan_en] getNet]

# FREE ROW SPACE
# Each row keeps a list of free stretches in DBU, less every placed cell,
# macro and blockage that lies on it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if { $y1 <= [$box yMin] || $y0 >= [$box yMax] } {
      continue
    }
    set cut {}
    foreach stretch $free {
      lassign $stretch from to
      if { $x1 <= $from || $x0 >= $to } {
        lappend cut $stretch
        continue
      }
      if { $x0 > $from } {
        lappend cut [list $from $x0]
      }
      if { $x1 < $to } {
        lappend cut [list $x1 $to]
      }
    }
    set free $cut
  }
  lappend rows [list [$box xMin] [$box yMin] [$row getOrient] $free]
}

# Nearest free place to (x, y) for a cell of the given width, taken from the
# row: returns x, y and orientation, and narrows the row's free stretches
proc take_place { x y width } {
  global rows row_height site_width
  set best {}
  set best_cost 1e18
  set index 0
  foreach row $rows {
    lassign $row origin row_y orient free
    set dy [expr { abs($row_y + $row_height / 2.0 - $y) }]
    if { $dy < $best_cost } {
      foreach stretch $free {
        lassign $stretch from to
        if { $to - $from < $width } {
          continue
        }
        set want [expr { $x - $width / 2.0 }]
        set sites [expr { round(($want - $origin) / double($site_width)) }]
        set left [expr { $origin + $sites * $site_width }]
        if { $left < $from } {
          set left [expr { $origin + int(ceil(($from - $origin) / double($site_width))) * $site_width }]
        }
        if { $left + $width > $to } {
          set left [expr { $origin + int(floor(($to - $width - $origin) / double($site_width))) * $site_width }]
        }
        if { $left < $from } {
          continue
        }
        set cost [expr { abs($left + $width / 2.0 - $x) + $dy }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $index $left $row_y $orient]
        }
      }
    }
    incr index
  }
  if { $best == {} } {
    error "no room for a spare cell near ([microns $x], [microns $y])"
  }
  lassign $best index left row_y orient
  lassign [lindex $rows $index] origin unused row_orient free
  set cut {}
  foreach stretch $free {
    lassign $stretch from to
    if { $left >= $from && $left + $width <= $to } {
      if { $left > $from } {
        lappend cut [list $from $left]
      }
      if { $left + $width < $to } {
        lappend cut [list [expr { $left + $width }] $to]
      }
    } else {
      lappend cut $stretch
    }
  }
  lset rows $index 3 $cut
  return [list $left $row_y $orient]
}

# ONE CLUSTER OR GATE-ONLY GROUP
# Cells are placed widest first, each as near the centre as the rows allow.
set spare_count 0
set spare_area 0
proc add_cluster { cluster x y flop_clocks } {
  global block gates suffix flop_master ties_per_net scan_enable unit spare_count spare_area
  set x [expr { round($x * $unit) }]
  set y [expr { round($y * $unit) }]

  set cells {}
  set index 0
  foreach clock $flop_clocks {
    lappend cells [list spare_${cluster}_$index $flop_master $clock]
    incr index
  }
  foreach gate $gates {
    lappend cells [list spare_${cluster}_$index ${gate}_$suffix {}]
    incr index
  }
  set inputs 0
  foreach cell $cells {
    foreach mterm [[master_named [lindex $cell 1]] getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"
           && [lsearch -exact {CLK SE SI} [$mterm getName]] < 0 } {
        incr inputs
      }
    }
  }
  set tie_count [expr { ($inputs + $ties_per_net - 1) / $ties_per_net }]
  for { set tie 0 } { $tie < $tie_count } { incr tie } {
    lappend cells [list spare_tie_${cluster}_$tie TIELOx1_$suffix {}]
  }

  set by_width {}
  foreach cell $cells {
    lappend by_width [list {*}$cell [[master_named [lindex $cell 1]] getWidth]]
  }
  set tie_nets {}
  foreach cell [lsort -integer -decreasing -index 3 $by_width] {
    lassign $cell name master_name clock width
    set inst [odb::dbInst_create $block [master_named $master_name] $name]
    lassign [take_place $x $y $width] left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    if { [string match spare_tie_* $name] } {
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm L] connect $net
      lappend tie_nets $net
    }
    incr spare_count
    set spare_area [expr { $spare_area + double($width) * [[$inst getMaster] getHeight] }]
  }

  # Tied inputs, in turn over the cluster's ties
  set next 0
  foreach cell $cells {
    lassign $cell name master_name clock
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [lsearch -exact {SIGNAL CLOCK} [$mterm getSigType]] < 0 || [$mterm getIoType] != "INPUT" } {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect [clock_net $clock] }
        SE  { $iterm connect $scan_enable }
        SI  { }
        default {
          $iterm connect [lindex $tie_nets [expr { $next / $ties_per_net }]]
          incr next
        }
      }
    }
    if { $clock == {} } {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

# CLUSTER CENTRES
# SPARE_GRID (COLUMNSxROWS) spreads clusters evenly over the core, and
# SPARE_CENTRES lists them where the logic lies only in channels and strips
# (x:y in um, comma-separated). SPARE_GATE_GROUPS are centres in rows too
# short for a scan flop, which take the gates alone.
set core [$block getCoreArea]
set centres {}
if { [info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) != "" } {
  lassign [split $::env(SPARE_GRID) x] columns grid_rows
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set pitch_x [expr { ([microns [$core xMax]] - $x0) / $columns }]
  set pitch_y [expr { ([microns [$core yMax]] - $y0) / $grid_rows }]
  for { set row 0 } { $row < $grid_rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      lappend centres [list [expr { $x0 + ($column + 0.5) * $pitch_x }] [expr { $y0 + ($row + 0.5) * $pitch_y }]]
    }
  }
}
if { [info exists ::env(SPARE_CENTRES)] } {
  foreach centre [split $::env(SPARE_CENTRES) ,] {
    lappend centres [split $centre :]
  }
}
if { [llength $centres] == 0 } {
  error "neither SPARE_GRID nor SPARE_CENTRES gives a cluster"
}

# A cluster whose centre lies within reach of the second clock's region gets
# one more flop on that clock, so that logic there has a spare register of
# its own clock nearby.
set reach 20.0
set second_box {}
if { [info exists ::env(SPARE_SECOND_CLOCK)] } {
  lassign [split $::env(SPARE_SECOND_CLOCK) :] second_clock second_region
  set region [$block findRegion $second_region]
  if { $region == "NULL" } {
    error "no region $second_region"
  }
  set box [lindex [$region getBoundaries] 0]
  set second_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set cluster 0
foreach centre $centres {
  lassign $centre x y
  set clocks [lrepeat $flops_per_cluster $::env(SPARE_CLOCK)]
  if { $second_box != {} } {
    lassign $second_box bx0 by0 bx1 by1
    set distance [expr { max(0.0, $bx0 - $x, $x - $bx1) + max(0.0, $by0 - $y, $y - $by1) }]
    if { $distance <= $reach } {
      lappend clocks $second_clock
    }
  }
  add_cluster $cluster $x $y $clocks
  incr cluster
}
set clusters $cluster
if { [info exists ::env(SPARE_GATE_GROUPS)] } {
  foreach centre [split $::env(SPARE_GATE_GROUPS) ,] {
    lassign [split $centre :] x y
    add_cluster $cluster $x $y {}
    incr cluster
  }
}

global_connect
puts [format "Spare cells: %d clusters and %d gate-only groups, %d cells, %.2f um2" \
  $clusters [expr { $cluster - $clusters }] $spare_count [expr { $spare_area / double($unit * $unit) }]]
