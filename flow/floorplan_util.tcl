# Ports that match the patterns, pattern by pattern and in bus order within each
proc ports_matching { patterns } {
  set all {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend all [$bterm getName]
  }
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach name $all {
      if { $name eq $pattern || [string match $pattern $name] } {
        if { [lsearch -exact $names $name] < 0 } {
          lappend matched $name
        }
      }
    }
    if { [llength $matched] == 0 } {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the ports evenly along a straight piece of the die edge, in order.
# Pins on an inner edge of a polygon die are not forced to the boundary, which
# would move them to an outer edge.
proc place_ports_between { x0 y0 x1 y1 ports layer { on_outer_edge 1 } } {
  set count [llength $ports]
  if { $count == 0 } {
    return
  }
  set index 0
  foreach port $ports {
    set share [expr { ($index + 0.5) / $count }]
    set x [expr { $x0 + ($x1 - $x0) * $share }]
    set y [expr { $y0 + ($y1 - $y0) * $share }]
    if { $on_outer_edge } {
      place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $x $y]
    }
    incr index
  }
}

# The same along one side of a rectangular die, from and to as shares of the
# side. Pins on the west and east sides are on M4, on the others M5.
proc place_ports_on_side { side from to patterns } {
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set lx [expr { [$die xMin] / double($unit) }]
  set ly [expr { [$die yMin] / double($unit) }]
  set ux [expr { [$die xMax] / double($unit) }]
  set uy [expr { [$die yMax] / double($unit) }]
  set ports [ports_matching $patterns]
  switch $side {
    west {
      place_ports_between $lx [expr { $ly + ($uy - $ly) * $from }] \
        $lx [expr { $ly + ($uy - $ly) * $to }] $ports M4
    }
    east {
      place_ports_between $ux [expr { $ly + ($uy - $ly) * $from }] \
        $ux [expr { $ly + ($uy - $ly) * $to }] $ports M4
    }
    south {
      place_ports_between [expr { $lx + ($ux - $lx) * $from }] $ly \
        [expr { $lx + ($ux - $lx) * $to }] $ly $ports M5
    }
    north {
      place_ports_between [expr { $lx + ($ux - $lx) * $from }] $uy \
        [expr { $lx + ($ux - $lx) * $to }] $uy $ports M5
    }
  }
}

# Instances whose master name matches the pattern
proc instances_of_master { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Instances whose names begin with one of the prefixes, and the plain cells
# that serve only them
proc members_of { prefixes } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if { [string equal -length [string length $prefix] $prefix $name] } {
        lappend found $inst
        break
      }
    }
  }
  return [concat $found [glue_of $found]]
}

# Synthesis leaves some logic of the modules at the top level, under plain
# names. A fence keeps such cells out, so every group of them that connects
# only to one region's cells joins that region.
proc glue_of { members } {
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set glue [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isBlock] && [string first . [$inst getName]] < 0 } {
      dict set glue $inst 1
    }
  }
  set seen [dict create]
  set found {}
  dict for {start unused} $glue {
    if { [dict exists $seen $start] } {
      continue
    }
    set component {}
    set waiting [list $start]
    set only_members 1
    set touches_member 0
    dict set seen $start 1
    while { [llength $waiting] > 0 } {
      set inst [lindex $waiting end]
      set waiting [lrange $waiting 0 end-1]
      lappend component $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" } {
          continue
        }
        if { [llength [$net getBTerms]] > 0 } {
          set only_members 0
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { [dict exists $inside $neighbour] } {
            set touches_member 1
          } elseif { [dict exists $glue $neighbour] } {
            if { ![dict exists $seen $neighbour] } {
              dict set seen $neighbour 1
              lappend waiting $neighbour
            }
          } else {
            set only_members 0
          }
        }
      }
    }
    if { $only_members && $touches_member } {
      lappend found {*}$component
    }
  }
  return $found
}

proc area_of { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  return $area
}

# Fence on rows and sites, inside the given bounds, for the instances whose
# names begin with one of the prefixes. No other cell may enter it.
proc fence { name prefixes x0 y0 x1 y1 } {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site_width [microns [[$row getSite] getWidth]]
  set row_height [microns [[$row getSite] getHeight]]
  set members [members_of $prefixes]
  if { [llength $members] == 0 } {
    error "no instance for region $name"
  }
  set x0 [expr { ceil($x0 / $site_width - 1e-6) * $site_width }]
  set x1 [expr { floor($x1 / $site_width + 1e-6) * $site_width }]
  set y0 [expr { ceil($y0 / $row_height - 1e-6) * $row_height }]
  set y1 [expr { floor($y1 / $row_height + 1e-6) * $row_height }]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $unit) }] [expr { round($y0 * $unit) }] \
    [expr { round($x1 * $unit) }] [expr { round($y1 * $unit) }]
  set group [odb::dbGroup_create $region ${name}_group]
  foreach inst $members {
    $group addInst $inst
  }
  set area [area_of $members]
  puts [format "Region %s: %d cells, %.1f um2 in %.2f x %.2f um at (%.2f, %.2f), %.0f%%" \
    $name [llength $members] $area [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] $x0 $y0 \
    [expr { 100.0 * $area / (($x1 - $x0) * ($y1 - $y0)) }]]
}
