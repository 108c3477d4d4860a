source $::env(FLOW_DIR)/floorplan_util.tcl

# The instance's first signal pin of the direction (INPUT or OUTPUT)
proc signal_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] == $direction && [$mterm getSigType] == "SIGNAL" } {
      return $iterm
    }
  }
  return ""
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Number of inverters between the clock port and the net, or -1 where a clock
# gate or another cell stands in the way
proc inversions_to_port { net } {
  set inversions 0
  while { [llength [$net getBTerms]] == 0 } {
    set inst [driver_of $net]
    if { $inst == "" } {
      return -1
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(INV|CKINV)} $master] } {
      incr inversions
    } elseif { ![regexp {^BUF} $master] } {
      return -1
    }
    set net [[signal_pin $inst INPUT] getNet]
    if { $net == "NULL" } {
      return -1
    }
  }
  return $inversions
}

proc box_centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# SRAM CLOCK PINS
# Each SRAM gets a leaf of its own: a copy of the leaf buffer of the nearest
# register whose clock comes from the port through buffers and an even number
# of inverters, fed from the same net and placed at the SRAM's clock pins. The
# SRAM is then clocked with the registers around it. Hanging its pins on that
# register leaf instead slowed the leaf's clock edge past the sign-off limit.
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    lappend registers $inst
  }
}
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend sram_pins $inst_name $pin_name
}

set leaf_count 0
dict for {inst_name pin_names} $sram_pins {
  set sram [$block findInst $inst_name]
  set pins [lmap pin_name $pin_names { $sram findITerm $pin_name }]
  lassign [box_centre [[lindex $pins 0] getBBox]] x y
  set ranked {}
  foreach register $registers {
    lassign [box_centre [$register getBBox]] rx ry
    lappend ranked [list [expr { abs($rx - $x) + abs($ry - $y) }] $register]
  }
  set leaf ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    set inversions [inversions_to_port $net]
    if { $inversions >= 0 && $inversions % 2 == 0 && [llength [$net getBTerms]] == 0 } {
      set leaf [driver_of $net]
      break
    }
  }
  if { $leaf == "" } {
    error "no ungated leaf of the register tree found for $inst_name"
  }

  set master [$leaf getMaster]
  set buffer [odb::dbInst_create $block $master sram_clock_leaf_$leaf_count]
  set net [odb::dbNet_create $block sram_clock_leaf_net_$leaf_count]
  $net setSigType CLOCK
  incr leaf_count
  [signal_pin $buffer INPUT] connect [[signal_pin $leaf INPUT] getNet]
  [signal_pin $buffer OUTPUT] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr { $x - [$master getWidth] - 1000 }] [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  puts "$inst_name [join $pin_names /] on [$buffer getName] ([$master getName]), fed like [$leaf getName]"
}
global_connect
detailed_placement

# TIMING AFTER THE TREE
# Port delays count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set figures ""
foreach corner $::env(CORNERS) {
  with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 }
  with_output_to_variable setup_skew { report_clock_skew -setup -scenes $corner -digits 1 }
  with_output_to_variable hold_skew { report_clock_skew -hold -scenes $corner -digits 1 }
  append figures "CORNER $corner\n$latency$setup_skew$hold_skew"
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    with_output_to_variable arrival { report_arrival -scene $corner -digits 1 $inst_name/$pin_name }
    append figures "$inst_name/$pin_name\n$arrival"
  }
}
set file [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $file $figures
close $file
puts $figures

# REPAIR
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
