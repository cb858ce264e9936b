# repair on global routes
# The stock repair after global routing is replaced by this one. It fixes slew, capacitance and hold at both corners.
# Setup is left to the repair after the tree and to the routed ECO while the clock tree misses its skew budget, since
# repair_timing's -max_iterations does not bound it (trial 7) and the skew decides most failing paths.
estimate_parasitics -global_routing
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
