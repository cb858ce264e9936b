set clock_tree_step before_builder
source $::env(STONECROP_ROOT)/flow/clock_tree.tcl
