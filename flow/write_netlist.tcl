# Placed netlist without taps, for the equivalence check
read_db $::env(RESULTS)/3_place.odb
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] != "CORE" && ![$master isBlock] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical equivalence/placed_full.v
