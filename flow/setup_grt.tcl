source $::env(STONECROP_ROOT)/flow/eco_session.tcl
eco_load $::env(RESULTS_DIR)/5_1_shift_hold.odb
set ::clock_tree_built 1
set here [pwd]
cd $::env(STONECROP_ROOT)
read_sdc flow/stonecrop_fts.sdc
cd $here
global_route -start_incremental
estimate_parasitics -global_routing

# setup on global routes
# Placement estimates left the line modes within 2 ps after the tree, but the global routes of trial 14 read -239 ps
# at SS on 88 endpoints, where a broadcast select of the context read ran through two wire buffers placed 60 um off
# its path, and other paths up to -66 ps. The worst endpoints are repaired here, on the routes that detailed routing
# follows, with hold repaired again behind them. This session comes last: trial 14 repaired the line modes before
# the shift session's full route, which then detoured their worst nets, and signed off at -885 ps.
set report [open $::env(REPORTS_DIR)/5_1_setup.rpt w]
puts $report [eco_figures "line modes before"]
set before [eco_snapshot]

# slew and capacitance with a margin, on the new routes, then setup and hold
# The incremental router can also stop inside a repair, with GRT-0183 or with GRT-0228 on an edge whose usage wrapped
# to 65,535 (trial 19, in repair_design). The cells placed so far are then legalized and the block goes to the
# session of its own, as after the route below.
if {[catch {
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10 -verbose
  puts $report [eco_figures "line modes after slew"]
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(GRT_TNS_END_PERCENT) \
    -max_passes $::env(GRT_SETUP_PASSES) -verbose
  puts $report [eco_figures "line modes after setup"]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} message]} {
  if {![regexp {GRT-0183|GRT-0228} $message]} {
    error $message
  }
  eco_legalize $before
  eco_reroute_handoff $report "" $message $before 1
}
eco_legalize $before
# The incremental router of this build can stop in its 3D maze stage with GRT-0183 (heap underflow) on a net that
# the hold repair made, and its state is then unusable in the same session (GRT-0172 on the next route, trial 17).
# The repaired database is then written, and a session of its own routes it globally afresh and finishes the stage
# (flow/setup_grt_reroute.tcl).
if {[catch {global_route -end_incremental -allow_congestion} message]} {
  if {![regexp {GRT-0183|GRT-0228} $message]} {
    error $message
  }
  eco_reroute_handoff $report "" $message $before 1
}
estimate_parasitics -global_routing
puts $report [eco_figures "line modes after"]
puts $report "cells added: [llength [eco_new_instances $before]]"
close $report

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_setup.odb
