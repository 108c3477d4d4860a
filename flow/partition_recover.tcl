# THRESHOLD RECOVERY
# Before detailed routing, cells with setup slack to spare move to a higher
# threshold (same footprint, so nothing is placed again). The cells between a
# data port and its first or last register are held, so that the port windows
# that the budgets leave are not spent, and the scan enable tree is repaired
# first as in the lane.
source $::env(FLOW_DIR)/scan_enable_tree.tcl

set held_ports {}
foreach port [get_ports *] {
  if { [regexp {^(core_clk|core_rst_n|scan_en|scan_in.*|scan_out.*)$} [get_name $port]] } {
    continue
  }
  lappend held_ports $port
}
set inputs [get_ports $held_ports -filter "direction == input"]
set outputs [get_ports $held_ports -filter "direction == output"]
set held {}
foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]] {
  if { [get_name $cell] != "" && ![get_property $cell is_sequential] } {
    lappend held $cell
  }
}
puts [format "Port paths: %d cells held from %d inputs and %d outputs" \
  [llength $held] [llength $inputs] [llength $outputs]]

# The layout tool's own power recovery took its result back here (the
# swaps cost slack), so cells are swapped one at a time from the most slack
# down, and a swap that leaves its output under the margin is undone.
set held_names {}
foreach cell $held {
  dict set held_names [get_name $cell] 1
}
set margin 40.0
estimate_parasitics -global_routing
set candidates {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set name [get_name $inst]
  if { [dict exists $held_names $name] || [string match spare_* $name] } {
    continue
  }
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  if { $output == "" } {
    continue
  }
  set slack [get_property $output slack_max]
  if { $slack == "INF" || $slack > 2.0 * $margin } {
    lappend candidates [list $name $slack]
  }
}
set swapped 0
foreach candidate [lsort -real -decreasing -index 1 [lmap item $candidates {
    list [lindex $item 0] [expr { [lindex $item 1] == "INF" ? 1e9 : [lindex $item 1] }] }]] {
  set inst [get_cells [lindex $candidate 0]]
  set master [get_property $inst ref_name]
  set lower [regsub {_SL$} $master _L]
  replace_cell $inst $lower
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set slack [get_property $output slack_max]
  if { $slack != "INF" && $slack < $margin } {
    replace_cell $inst $master
  } else {
    incr swapped
  }
}
puts [format "Threshold recovery: %d of %d candidate SLVT cells moved to LVT, margin %.0f ps" \
  $swapped [llength $candidates] $margin]
report_worst_slack -max
report_worst_slack -min
