# TOP OF THE FINAL REVISION
# The base top's routed design, linked to the final lane's abstract in place
# of the base lane's. The top's own cells, wires, pins and outline are not
# touched, so the lane's pins and outline must be the base lane's.
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(BASE_DEF)

set block [ord::get_db_block]
set lanes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lane" } {
    incr lanes
  }
}
if { $lanes != 4 } {
  error "the base top holds $lanes lanes"
}

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
