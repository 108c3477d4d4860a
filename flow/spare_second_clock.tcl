source $::env(FLOW_DIR)/floorplan_util.tcl
source $::env(FLOW_DIR)/place_repair.tcl

# SPARE FLOPS OF THE SECOND CLOCK AT ITS REGISTERS
# The second clock's registers outside its region get their place only from
# the placer, so no cluster can be chosen for them at the floorplan. A
# register that lies beyond reach of every spare flop of its clock gives the
# cluster nearest to it one more, tied like the cluster's own flops and
# spliced into the clock's chain after the chain's flop nearest to it. It
# takes a free site after the repair, so that the rest of the placement stays
# as it was: added at the floorplan, it changed the whole top, whose global
# route then left edges over their capacity far from it.
set block [ord::get_db_block]
set reach 20.0
lassign [split $::env(SPARE_SECOND_CLOCK) :] clock
set clock_net [[$block findBTerm $clock] getNet]

proc centre_of { inst } {
  set box [$inst getBBox]
  list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# A register on the clock net, or behind a clock gate on it
proc on_clock { inst clock_net } {
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    return 0
  }
  set net [$pin getNet]
  if { [$net getName] == [$clock_net getName] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]] } {
      set gate_net [[$driver findITerm CLK] getNet]
      return [expr { $gate_net != "NULL" && [$gate_net getName] == [$clock_net getName] }]
    }
  }
  return 0
}

# Nearest free site to (x, y) in um on a row, clear of every cell and blockage
proc free_place { x y width } {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set x [expr { $x * $unit }]
  set y [expr { $y * $unit }]
  set window [expr { 10.0 * $unit }]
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

  set best {}
  set best_cost 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr { abs(([$box yMin] + [$box yMax]) / 2.0 - $y) }]
    if { $dy > $window || $dy >= $best_cost } {
      continue
    }
    set blocked {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if { $y1 > [$box yMin] && $y0 < [$box yMax] } {
        lappend blocked [list $x0 $x1]
      }
    }
    set free {}
    set from [$box xMin]
    foreach stretch [lsort -integer -index 0 $blocked] {
      lassign $stretch x0 x1
      if { $x0 > $from } {
        lappend free [list $from $x0]
      }
      set from [expr { max($from, $x1) }]
    }
    if { $from < [$box xMax] } {
      lappend free [list $from [$box xMax]]
    }

    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    foreach stretch $free {
      lassign $stretch from to
      set low [expr { $origin + int(ceil(($from - $origin) / double($site))) * $site }]
      set high [expr { $origin + int(floor(($to - $width - $origin) / double($site))) * $site }]
      if { $high < $low } {
        continue
      }
      set left [expr { $origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site }]
      set left [expr { min(max($left, $low), $high) }]
      set cost [expr { abs($left + $width / 2.0 - $x) + $dy }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $left [$box yMin] [$row getOrient]]
      }
    }
  }
  return $best
}

# CLUSTERS, SPARE FLOPS AND REGISTERS OF THE CLOCK
set clusters [dict create]
set spares {}
set registers {}
set chain_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^spare_(?:tie_)?([0-9]+)_[0-9]+$} $name -> cluster] } {
    dict lappend clusters $cluster $inst
  }
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || ![on_clock $inst $clock_net] } {
    continue
  }
  if { [string match spare_* $name] } {
    lappend spares [centre_of $inst]
  } else {
    lappend registers $inst
  }
  if { [$inst findITerm SI] != "NULL" } {
    lappend chain_flops $inst
  }
}

set flop_clusters {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend flop_clusters $cluster
      break
    }
  }
}

foreach register $registers {
  set where [centre_of $register]
  set nearest_spare 1e9
  foreach spare $spares {
    set nearest_spare [expr { min($nearest_spare, [distance $where $spare]) }]
  }
  if { $nearest_spare <= $reach } {
    continue
  }

  # Nearest cluster that holds flops, by the centre of its cells
  set chosen {}
  foreach cluster $flop_clusters {
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach inst [dict get $clusters $cluster] {
      set box [$inst getBBox]
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    set centre [list [microns [expr { ($x0 + $x1) / 2 }]] [microns [expr { ($y0 + $y1) / 2 }]]]
    set gap [distance $where $centre]
    if { $chosen == {} || $gap < [lindex $chosen 1] } {
      set chosen [list $cluster $gap $centre]
    }
  }
  lassign $chosen cluster gap centre

  # The new flop copies the cluster's own flop: master, scan enable, fence
  set last 0
  set model {}
  set ties {}
  foreach inst [dict get $clusters $cluster] {
    if { [regexp {^spare_[0-9]+_([0-9]+)$} [$inst getName] -> index] } {
      set last [expr { max($last, $index) }]
    }
    if { $model == {} && [string match SDF* [[$inst getMaster] getName]] } {
      set model $inst
    }
    if { [string match spare_tie_* [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend ties [$iterm getNet]
        }
      }
    }
  }
  set master [$model getMaster]
  set place [free_place {*}$centre [$master getWidth]]
  if { $place == {} } {
    error "no row within 10 um of cluster $cluster holds a flop for [$register getName]"
  }
  set name spare_${cluster}_[expr { $last + 1 }]
  set flop [odb::dbInst_create $block $master $name]
  lassign $place left row_y orient
  $flop setOrient $orient
  $flop setLocation $left $row_y
  $flop setPlacementStatus FIRM
  if { [$model getGroup] != "NULL" } {
    [$model getGroup] addInst $flop
  }
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect [[$model findITerm SE] getNet]

  # D on the cluster's least loaded tie, whose dont_touch is lifted for it
  set tie [lindex [lsort -command { apply {{a b} { expr { [llength [$a getITerms]] - [llength [$b getITerms]] }} } } $ties] 0]
  $tie setDoNotTouch 0
  [$flop findITerm D] connect $tie
  $tie setDoNotTouch 1

  # Splice after the nearest flop of the chain that feeds another flop's
  # scan input, so that the chain's end stays where it is
  set flop_centre [centre_of $flop]
  set previous {}
  foreach inst $chain_flops {
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      continue
    }
    set next {}
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        set next $iterm
      }
    }
    if { $next == {} } {
      continue
    }
    set gap_to_chain [distance $flop_centre [centre_of $inst]]
    if { $previous == {} || $gap_to_chain < [lindex $previous 1] } {
      set previous [list $inst $gap_to_chain $net $next]
    }
  }
  if { $previous == {} } {
    error "no chain flop on $clock to splice $name after"
  }
  lassign $previous before unused chain_net next
  set scan_out [odb::dbNet_create $block ${name}_scan_out]
  [$flop findITerm QN] connect $scan_out
  [$flop findITerm SI] connect $chain_net
  $next disconnect
  $next connect $scan_out
  lappend chain_flops $flop
  lappend spares $flop_centre

  puts [format "Spare flop %s on %s at (%.2f, %.2f) for %s at (%.2f, %.2f), %.1f um apart, after %s on the chain" \
    $name $clock {*}$flop_centre [$register getName] {*}$where [distance $flop_centre $where] [$before getName]]
}

detailed_placement
check_placement
