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
