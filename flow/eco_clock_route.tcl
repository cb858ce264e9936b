# A routed block read with read_db crashed the router when it wrote its result (trial 17's hand repairs), so this
# session builds a fresh database from the LEFs and the edited DEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(STONECROP_ROOT)/flow/eco_held.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set def_file $::env(RESULTS_DIR)/5_3_eco_clock_edit.def
read_def $def_file
set file [open $::env(RESULTS_DIR)/5_3_eco_clock.dont_touch]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name
  switch $kind {
    inst { [[ord::get_db_block] findInst $name] setDoNotTouch 1 }
    net { [[ord::get_db_block] findNet $name] setDoNotTouch 1 }
  }
}
close $file
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_3_eco_clock.rpt a]

# Every net is routed globally, so that the touched nets' guides keep to where the others leave room; the held
# nets' guides then go.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_clock_congestion.rpt -verbose
set held [hold_routed_nets $def_file]
puts $report "nets held as routed: [llength $held]"
set drc $::env(REPORTS_DIR)/5_3_eco_clock_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations 0
if {[file exists $drc]} {
  set file [open $drc]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts $report "detailed route violations: $violations"
set lost [release_held_nets $held]
puts $report "held nets without their wire after the route: $lost"
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_clock_antennas.log
set routed [design_is_routed]
puts $report "routed: $routed"
close $report
if {$violations > 0 || $lost > 0 || !$routed} {
  error "eco clock: $violations violations, $lost held nets without wires, routed $routed"
}
write_db $::env(RESULTS_DIR)/5_3_eco_clock.odb
