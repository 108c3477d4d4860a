# SCAN OUTPUT HOLD BUFFERS
# Hold repair at global route pads the wires from the lanes' scan outputs to
# the top's scan_out pins with up to three buffers, which the routed top does
# not need (70 ps of hold to spare with them) and which take 120 ps of setup
# at the slow corner. They are taken out before detailed routing, and the
# repair on the routed wires puts back whatever hold then asks for.
set block [ord::get_db_block]
set removed {}
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    if { [string match hold* [$driver getName]] } {
      lappend removed [$driver getName]
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}
puts "Hold buffers on scan outputs: [llength $removed]"
if { [llength $removed] > 0 } {
  global_route -start_incremental
  remove_buffers {*}$removed
  global_route -end_incremental
}
