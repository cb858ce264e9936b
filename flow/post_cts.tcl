set clock_tree_step after_builder
source $::env(STONECROP_ROOT)/flow/clock_tree.tcl
global_connect
detailed_placement

# constraints on the built tree
# The register file buffers moved the mean clock arrival of the port budgets, so the constraints are read again.
set ::clock_tree_built 1
source $::env(STONECROP_ROOT)/flow/stonecrop_fts.sdc
estimate_parasitics -placement

# repair
# Setup repair after the tree takes about 3.6 s an iteration on this block, and the full set of failing endpoints
# would take over an hour, so it is meant to be bounded here and continued after global routing. Trial 7 showed that
# -max_iterations does not stop it at 150 iterations of the repair table. Hold is repaired in full.
# Over the full failing set it did not converge while the tree misses its skew budget (trials 7 and 8), so it works
# on the worst 5% of the failing endpoints, and the rest is left to the routed ECO.
repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations 150 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold repair puts about 5,600 buffers beside their sinks, many of them at the ring and east ports in the north-east
# corner, where 86 look-ahead flops then found no legal site within the legalizer's default reach of 27 um
# (trial 13), so it may move cells four times as far here.
detailed_placement -max_displacement {110 110}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
