# SRAM CLOCK LEAVES
# Each SRAM's leaf is a copy of a register leaf, sized for that leaf's own
# cluster, and the SRAM's two clock pins with their wire (about 50 fF) can
# leave it over the 60 ps clock slew. The leaf takes the smallest of these
# buffers that meets the tree's slew aim at the slow corner, and is kept out
# of every later sizing step.
set leaf_masters {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set leaf_slew_aim 60.0

proc sram_pin_slew { leaf } {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return $slew
}

set leaves [get_cells -quiet sram_clock_leaf_*]
foreach leaf $leaves {
  set name [get_full_name $leaf]
  set before [get_property $leaf ref_name]
  foreach master $leaf_masters {
    replace_cell $name $master
    estimate_parasitics -placement
    set slew [sram_pin_slew $name]
    if { $slew <= $leaf_slew_aim } {
      break
    }
  }
  set_dont_touch $leaf
  puts "SRAM clock leaf $name: $before to $master, [format %.1f $slew] ps at the SRAM pins"
}

# Repair again
if { [llength $leaves] > 0 } {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
