source $::env(STONECROP_ROOT)/flow/eco_session.tcl
eco_load $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set before_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_extract $before_spef
eco_constraints constraints/shift.sdc $before_spef

# shift hold
# In shift both clock muxes pass clk_scan, so the ring FIFO pointer synchronizers launch on the short ring tree
# and capture on the core tree. The line modes never time these paths for hold, and the build holds the scan clock
# low, so they are repaired here with the shift constraints in force. Every endpoint short of the margin is listed
# first, so that the log shows what the repair may touch.
set margin $::env(HOLD_SLACK_MARGIN)
set report [open $::env(REPORTS_DIR)/5_4_eco_shift.rpt w]
puts $report [eco_figures "shift before"]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set line [format "%s %s: %.1f ps from %s" $corner [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    puts $line
    puts $report $line
  }
}

remove_fillers
global_route -start_incremental
est::set_parasitics_src detailed_routing
set before [eco_snapshot]
repair_timing -hold -hold_margin $margin -verbose
eco_legalize $before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_shift.rpt
eco_write_names [eco_touched_nets $before] $::env(RESULTS_DIR)/5_4_eco_shift.nets
eco_write_names [eco_new_instances $before] $::env(RESULTS_DIR)/5_4_eco_shift.cells

puts $report [eco_figures "shift after"]
close $report
write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
