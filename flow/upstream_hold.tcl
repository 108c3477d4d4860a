# UPSTREAM PORT HOLD PADDING
# The upstream pins lie in the lane's corner farthest from its clock pin, so
# their port registers' clock is mostly wire: against the mean arrival that
# the port delays count from, it comes late at the fast corner and early at
# the slow one, and hold repair pads the input paths. The RVT buffers that it
# takes there are 2.4 times slower at the slow corner than at the fast one,
# which left the port's setup and hold together under 10 ps. The buffers
# between these pins and their registers are made SLVT, which slows least at
# the slow corner, and every later repair of the stage takes SLVT buffers
# only, so that it neither sizes them back nor pads with slower ones.
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set padding {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set buffers {}
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [driver_of $net]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if { $net != "NULL" && [llength [$net getBTerms]] > 0 &&
       [string match upstream_* [[lindex [$net getBTerms] 0] getName]] } {
    lappend padding {*}$buffers
  }
}

estimate_parasitics -global_routing
report_checks -path_delay min -through [get_ports upstream_*] -format end
foreach inst $padding {
  set name [[$inst getMaster] getName]
  if { [regsub {_(R|L)$} $name _SL fast_name] } {
    replace_cell [$inst getName] $fast_name
    puts "Upstream padding [$inst getName]: $name to $fast_name"
  }
}

set_dont_use [concat $::env(DONT_USE_CELLS) {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay min -through [get_ports upstream_*] -format end

source $::env(FLOW_DIR)/scan_enable_tree.tcl
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
