source $::env(STONECROP_ROOT)/flow/eco_session.tcl
eco_load $::env(RESULTS_DIR)/5_1_shift_hold.odb
set ::clock_tree_built 1
set here [pwd]
cd $::env(STONECROP_ROOT)
read_sdc flow/stonecrop_fts.sdc
cd $here

# setup on global routes
# Placement estimates left the line modes within 2 ps after the tree, but the global routes of trial 14 read -239 ps
# at SS on 88 endpoints, where a broadcast select of the context read ran through two wire buffers placed 60 um off
# its path, and other paths up to -66 ps. The worst endpoints are repaired here, ahead of the routes that detailed
# routing follows, with hold repaired again behind them. This session comes last: trial 14 repaired the line modes
# before the shift session's full route, which then detoured their worst nets, and signed off at -885 ps.
global_route -start_incremental
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_1_setup.rpt w]
puts $report [eco_figures "line modes before, global routes"]
global_route -end_incremental

# repairs on placement estimates
# On the crowded routes of trial 19 the incremental router stopped inside repair_design with GRT-0183 (heap
# underflow in its 3D maze stage), and in a session that had routed the block afresh with GRT-0228 (edge usage
# wrapped to 65,535); trial 17 met GRT-0183 at the end of the repairs. The repairs therefore run on placement
# estimates, without the incremental router, and the block is routed in full afterwards. Hold is left to the
# threshold-swap ECO on the routed block: on placement estimates 676 endpoints failed hold where the global routes
# showed 8, and their repair added 1,040 buffers to the crowded core (trial 19).
estimate_parasitics -placement
puts $report [eco_figures "line modes before, placement estimates"]
set before [eco_snapshot]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10 -verbose
puts $report [eco_figures "line modes after slew"]
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(GRT_TNS_END_PERCENT) \
  -max_passes $::env(GRT_SETUP_PASSES) -verbose
puts $report [eco_figures "line modes after setup"]
eco_legalize $before

# global routes again, as the shift session routes them
# After the repairs this route kept 51 overflows after 30 extra iterations (trial 19). Such a rest is left to
# detailed routing, and the congestion report names its gcells.
set_global_routing_layer_adjustment M4-M7 0.05
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_setup.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -allow_congestion -verbose
estimate_parasitics -global_routing
puts $report [eco_figures "line modes after, global routes"]
puts $report "cells added: [llength [eco_new_instances $before]]"
close $report

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_setup.odb
