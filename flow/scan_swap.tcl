# SCAN FLOP SWAP
# Every DFFHQNxN becomes the SDFHxN of the same threshold. Both have QN only,
# so the function is unchanged and the chains stitched later invert at each
# stage. SE goes to the scan enable port; SI stays open until the chains are
# stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_$suffix]
  if { $scan_master == "NULL" } {
    error "no scan flop for $master_name"
  }

  # swapMaster wants matching pins, so the flop is rebuilt under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"
