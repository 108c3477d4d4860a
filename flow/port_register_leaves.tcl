source $::env(FLOW_DIR)/floorplan_util.tcl

# EARLY LEAVES FOR INPUT PORT REGISTERS
# Registers that input ports feed move to a copy of their leaf, placed beside
# it and driving them alone, so that they clock ahead of the mean arrival.
# Hold at the fast corner then needs less padding, whose delay about doubles
# at the slow corner and so costs the port's setup more than the earlier
# clock does. The port skew that sign-off allows bounds the lead.
set block [ord::get_db_block]

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      return $iterm
    }
  }
  return ""
}

# Registers whose D pin the net reaches through buffers only
proc port_registers { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] == "D" } {
      lappend registers $inst
    } elseif { [regexp {^BUF} $master] } {
      set next [output_net $inst]
      if { $next != "NULL" } {
        lappend registers {*}[port_registers $next]
      }
    }
  }
  return $registers
}

set leaf_groups [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] == "CLOCK" } {
    continue
  }
  foreach register [port_registers $net] {
    set clock_net [[$register findITerm CLK] getNet]
    if { $clock_net != "NULL" } {
      dict lappend leaf_groups [$clock_net getName] $register
    }
  }
}

set copies 0
set moved 0
dict for {net_name registers} $leaf_groups {
  set registers [lsort -unique $registers]
  set leaf_net [$block findNet $net_name]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [$iterm getInst]
    }
  }
  if { $leaf == "" || ![regexp {^BUF} [[$leaf getMaster] getName]] } {
    continue
  }

  # A leaf that drives little else gains nothing from a copy
  set sinks [llength [$leaf_net getITerms]]
  if { [llength $registers] * 2 > $sinks - 1 } {
    continue
  }

  set master [$leaf getMaster]
  set copy [odb::dbInst_create $block $master port_clock_leaf_$copies]
  set copy_net [odb::dbNet_create $block port_clock_leaf_net_$copies]
  $copy_net setSigType CLOCK
  incr copies
  [input_iterm $copy] connect [[input_iterm $leaf] getNet]
  foreach iterm [$copy getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $copy_net
    }
  }
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $copy_net
    incr moved
  }
  lassign [$leaf getLocation] x y
  $copy setLocation [expr { $x + [$master getWidth] }] $y
  $copy setPlacementStatus PLACED
  puts "[$copy getName] ([$master getName]) beside [$leaf getName]: [llength $registers] port registers"
}
puts "Port register leaves: $copies copies, $moved registers"
global_connect
detailed_placement
