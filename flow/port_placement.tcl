source $::env(FLOW_DIR)/floorplan_util.tcl

# PORT REGISTERS AT THEIR PINS
# A port between partitions has a quarter of the period on each side, and a
# register placed across the partition spends it on wire. Every register that
# an input port feeds, or that drives an output port, through buffers only,
# gets a fence along the stretch of the die edge where its pins lie. Clock and
# scan ports are left out, and where PORT_REGISTER_PREFIXES is set, every port
# whose name starts with none of them.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set depth $::env(PORT_REGISTER_DEPTH)
set density 0.4
set cluster_gap 10.0
set most_registers 4  ;# an input that feeds more is a broadcast, not a port register
set port_prefixes [expr { [info exists ::env(PORT_REGISTER_PREFIXES)] ? $::env(PORT_REGISTER_PREFIXES) : "" }]

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc registers_fed_by { net hops } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register $inst] && [[$iterm getMTerm] getName] == "D" } {
      lappend found $inst
    } elseif { [is_repeater $inst] && $hops > 0 } {
      set next [output_net $inst]
      if { $next != "NULL" } {
        lappend found {*}[registers_fed_by $next [expr { $hops - 1 }]]
      }
    }
  }
  return $found
}

proc register_driving { net hops } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register $inst] } {
      return $inst
    } elseif { [is_repeater $inst] && $hops > 0 } {
      set next [input_net $inst]
      if { $next != "NULL" } {
        return [register_driving $next [expr { $hops - 1 }]]
      }
    }
  }
  return ""
}

# Port registers by die edge, with the pin's place along the edge. A register
# that serves two ports goes with the first.
set by_side [dict create]
set taken [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [string match scan_* $name] } {
    continue
  }
  set wanted [expr { [llength $port_prefixes] == 0 }]
  foreach prefix $port_prefixes {
    if { [string first $prefix $name] == 0 } {
      set wanted 1
    }
  }
  if { !$wanted } {
    continue
  }
  if { [$bterm getIoType] == "INPUT" } {
    set registers [lsort -unique [registers_fed_by $net 2]]
    if { [llength $registers] == 0 || [llength $registers] > $most_registers } {
      puts "Port $name: [llength $registers] registers, left to the placer"
      continue
    }
  } else {
    set registers [register_driving $net 2]
    if { $registers == "" } {
      continue
    }
  }
  set fresh {}
  foreach register $registers {
    if { ![dict exists $taken $register] } {
      lappend fresh $register
      dict set taken $register 1
    }
  }
  if { [llength $fresh] == 0 } {
    continue
  }
  set box [$bterm getBBox]
  set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set distances [list \
    west [expr { $x - [microns [$die xMin]] }] east [expr { [microns [$die xMax]] - $x }] \
    south [expr { $y - [microns [$die yMin]] }] north [expr { [microns [$die yMax]] - $y }]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr { $side == "west" || $side == "east" ? $y : $x }]
  foreach register $fresh {
    dict lappend by_side $side [list $along $register]
  }
}

# One fence for each group of pins on a side. The north and south fences are
# drawn first, and a west or east fence stops short of them, so that no two
# fences overlap at a corner.
set row [lindex [$block getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set fences {}
foreach side {north south west east} {
  if { ![dict exists $by_side $side] } {
    continue
  }
  set entries [lsort -real -index 0 [dict get $by_side $side]]
  set groups {}
  set current {}
  set last ""
  foreach entry $entries {
    if { $last != "" && [lindex $entry 0] - $last > $cluster_gap } {
      lappend groups $current
      set current {}
    }
    lappend current $entry
    set last [lindex $entry 0]
  }
  lappend groups $current

  foreach group $groups {
    set registers [lmap entry $group { lindex $entry 1 }]
    set from [expr { [lindex $group 0 0] - 1.0 }]
    set to [expr { [lindex $group end 0] + 1.0 }]
    if { $side == "west" || $side == "east" } {
      set from [expr { max($from, $core_y0) }]
      set to [expr { min($to, $core_y1) }]
      foreach fence $fences {
        lassign [lindex $fence 1] other_x0 other_y0 other_x1 other_y1
        if { [lindex $fence 0] == "north" && $to > $other_y0 } {
          set to $other_y0
        } elseif { [lindex $fence 0] == "south" && $from < $other_y1 } {
          set from $other_y1
        }
      }
    } else {
      set from [expr { max($from, $core_x0) }]
      set to [expr { min($to, $core_x1) }]
    }
    set needed [expr { [area_of $registers] / $density / ($to - $from) }]
    set across [expr { max($depth, $needed) }]
    switch $side {
      west  { set box [list $core_x0 $from [expr { $core_x0 + $across }] $to] }
      east  { set box [list [expr { $core_x1 - $across }] $from $core_x1 $to] }
      south { set box [list $from $core_y0 $to [expr { $core_y0 + $across }]] }
      north { set box [list $from [expr { $core_y1 - $across }] $to $core_y1] }
    }
    lassign $box x0 y0 x1 y1
    set x0 [expr { ceil($x0 / $site_width - 1e-6) * $site_width }]
    set x1 [expr { floor($x1 / $site_width + 1e-6) * $site_width }]
    set y0 [expr { ceil($y0 / $row_height - 1e-6) * $row_height }]
    set y1 [expr { floor($y1 / $row_height + 1e-6) * $row_height }]
    lappend fences [list $side [list $x0 $y0 $x1 $y1] $registers]
  }
}

set count 0
foreach fence $fences {
  lassign $fence side box registers
  lassign $box x0 y0 x1 y1
  set name port_registers_$count
  incr count
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $unit) }] [expr { round($y0 * $unit) }] \
    [expr { round($x1 * $unit) }] [expr { round($y1 * $unit) }]
  set fence_group [odb::dbGroup_create $region ${name}_group]
  foreach inst $registers {
    $fence_group addInst $inst
  }
  puts [format "Port registers %s (%s): %d in %.2f x %.2f um at (%.2f, %.2f)" $name $side \
    [llength $registers] [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] $x0 $y0]
}
if { $count == 0 } {
  error "no port register found"
}

source $::env(FLOW_DIR)/first_placement.tcl
