# One mode at one corner, as sign-off times them: with both corners loaded, the generated core clock would mix
# their latencies.
source $::env(STONECROP_ROOT)/flow/eco_session.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
foreach library [eco_libraries $corner] {
  read_liberty $library
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
cd $::env(STONECROP_ROOT)
read_sdc constraints/$mode.sdc
read_spef $::env(ECO_SPEF)

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set line [format "%-6s %-5s %-4s setup %8.1f ps %5d endpoints, hold %8.1f ps %5d endpoints, slew %4d, capacitance %4d" \
  $::env(ECO_STAGE) $mode $corner [sta::time_sta_ui $setup] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui $hold] [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
puts $line
set file [open $::env(ECO_FIGURES) w]
puts $file $line
close $file
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
