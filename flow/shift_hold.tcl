source $::env(STONECROP_ROOT)/flow/eco_session.tcl
eco_load $::env(RESULTS_DIR)/5_1_grt_flow.odb

# shift hold on global routes
# In shift both clock muxes pass clk_scan, so the ring FIFO pointer synchronizers launch on the short ring tree and
# capture on the core tree. The line modes never time these paths for hold, so they are repaired here, on the
# global routes and ahead of detailed routing, with the shift constraints in force.
set ::clock_tree_built 1
set here [pwd]
cd $::env(STONECROP_ROOT)
read_sdc constraints/shift.sdc
cd $here
global_route -start_incremental
estimate_parasitics -global_routing

set margin $::env(HOLD_SLACK_MARGIN)
set report [open $::env(REPORTS_DIR)/5_1_shift_hold.rpt w]
puts $report [eco_figures "shift before"]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $margin] {
    puts $report [format "%s %s: %.1f ps from %s" $corner [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}

set before [eco_snapshot]

# slew with a margin
# Sign-off found 72 pins over the 320 ps limit on trial 11's route, up to 362 ps, where the repair on global routes
# had judged every net within it. The drivers are repaired here against four fifths of the limit.
repair_design -slew_margin 20 -cap_margin 10 -verbose
puts $report [eco_figures "shift after slew"]

repair_timing -hold -hold_margin $margin -verbose
eco_legalize $before
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts $report [eco_figures "shift after"]
puts $report "hold buffers added: [llength [eco_new_instances $before]]"
close $report

# global routes again
# An incremental route after reading the database takes no extra iterations and left overflow, so the block is
# routed again in full, as the global-route step does. That route detoured nets which had been short before, by up
# to 100 um (trial 14), so the line modes are repaired on it in the next session.
# With the 26-row line this route kept 94 overflows after 60 extra iterations, 87 of them on M6, in gcells within
# 16 um of the south-east corner, while M6 was 27% used over the block (trial 19). The layers from M4 up keep back
# half as much here.
set_global_routing_layer_adjustment M4-M7 0.05
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose
write_guides $::env(RESULTS_DIR)/route.guide

write_db $::env(RESULTS_DIR)/5_1_shift_hold.odb
