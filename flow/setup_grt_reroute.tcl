# the setup session's last step, in a session of its own: the repaired block routed globally afresh
source $::env(STONECROP_ROOT)/flow/eco_session.tcl
eco_load $::env(RESULTS_DIR)/5_1_setup_repaired.odb
set ::clock_tree_built 1
set here [pwd]
cd $::env(STONECROP_ROOT)
read_sdc flow/stonecrop_fts.sdc
cd $here
global_route -allow_congestion
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_1_setup.rpt a]
puts $report "routed afresh after the repair"
puts $report [eco_figures "line modes after"]
close $report
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_setup.odb
