# the setup session continued in a session of its own, after the incremental router stopped with GRT-0183: the
# repaired block is routed globally afresh, which moves wires, so slew, setup and hold are repaired again on the new
# routes. Should the incremental router stop again, the next round starts from this one's repaired block, up to the
# third round.
source $::env(STONECROP_ROOT)/flow/eco_session.tcl
set round [expr {[info exists ::env(SETUP_REROUTE_ROUND)] ? $::env(SETUP_REROUTE_ROUND) : 1}]
eco_load $::env(RESULTS_DIR)/5_1_setup_repaired.odb
set ::clock_tree_built 1
set here [pwd]
cd $::env(STONECROP_ROOT)
read_sdc flow/stonecrop_fts.sdc
cd $here
set report [open $::env(REPORTS_DIR)/5_1_setup.rpt a]
global_route -allow_congestion
estimate_parasitics -global_routing
puts $report [eco_figures "round $round, routed afresh"]
flush $report

global_route -start_incremental
estimate_parasitics -global_routing
set before [eco_snapshot]
if {[catch {
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10 -verbose
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(GRT_TNS_END_PERCENT) \
    -max_passes $::env(GRT_SETUP_PASSES) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} message]} {
  if {![regexp {GRT-0183|GRT-0228} $message] || $round >= 3} {
    error $message
  }
  eco_legalize $before
  eco_reroute_handoff $report "round $round: " $message $before [expr {$round + 1}]
}
eco_legalize $before
if {[catch {global_route -end_incremental -allow_congestion} message]} {
  if {![regexp {GRT-0183|GRT-0228} $message] || $round >= 3} {
    error $message
  }
  eco_reroute_handoff $report "round $round: " $message $before [expr {$round + 1}]
}
estimate_parasitics -global_routing
puts $report [eco_figures "round $round, line modes after"]
puts $report "round $round: cells added: [llength [eco_new_instances $before]]"
close $report
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_setup.odb
