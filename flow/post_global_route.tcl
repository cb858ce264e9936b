# repair on global routes
# The stock repair after global routing is replaced by this one, which bounds the setup iterations like the tree
# step and repairs hold in full at both corners.
estimate_parasitics -global_routing
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
