source $::env(FLOW_DIR)/floorplan_util.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows take the partitions' grid (rails, M5 and M6 straps). M7
# straps run north to south over the whole L and are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 8.64 -offset 2.16 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock vias between M6 and M7 stand closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# The M7 straps join each partition's M6 supply pins.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isBlock] && ![string match fakeregfile_* [[$inst getMaster] getName]] } {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -macro -cells [lsort -unique $partition_masters] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
