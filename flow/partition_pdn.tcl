source $::env(FLOW_DIR)/floorplan_util.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, upright straps on M5, level straps on M6. The M6 straps
# run out to the die edge and are the partition's supply pins, which the top
# joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM's supply pins are M4 bars across its width: cross them with M5.
set sram_masters {}
foreach inst [instances_of_master fakeregfile_*] {
  lappend sram_masters [[$inst getMaster] getName]
}
if { [llength $sram_masters] > 0 } {
  define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
