# After the tree of a speed grade partition
if { [env_var_exists_and_non_empty PORT_REGISTER_LEAVES] } {
  source $::env(FLOW_DIR)/port_register_leaves.tcl
}
source $::env(FLOW_DIR)/clock_tree_repair.tcl
source $::env(FLOW_DIR)/sram_clock_leaf.tcl
