source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_5_eco_repair.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_6_eco_route.rpt w]

proc read_names {file_name} {
  set file [open $file_name]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# stale wires
# Each repair session listed the nets whose pins it changed or moved. Their old wires go, and their global routes
# from the incremental global routing guide the router.
set nets {}
foreach file_name {5_4_eco_shift.nets 5_5_eco_repair.nets} {
  lappend nets {*}[read_names $::env(RESULTS_DIR)/$file_name]
}
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
puts $report "wires removed: [destroy_wires $nets] of [llength [lsort -unique $nets]] touched nets"

source $::env(STONECROP_ROOT)/flow/eco_held.tcl

set def_file $::env(OBJECTS_DIR)/5_6_eco_held.def
write_def $def_file
set held [hold_routed_nets $def_file]
file delete $def_file
puts $report "nets held as routed: [llength $held]"

# detailed route
# On a routed block the router can stop at its pin access with DRT-1231 on nets that the edits never touched. Their
# wires are removed as well, and the route is run again.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$arguments} message]} break
  if {$attempt >= 3 || ![string match *1231* $message]} {
    error $message
  }
  set names {}
  foreach {match pin} [regexp -all -inline {(\S+/\S+)} $message] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  foreach {match name} [regexp -all -inline {[Nn]et (\S+)} $message] {
    lappend names $name
  }
  if {[llength $names] == 0} {
    error $message
  }
  puts $report "detailed route attempt $attempt stopped on [join $names {, }]: [destroy_wires $names] wires removed"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts $report "detailed route violations: $violations"

# held nets back
set lost [release_held_nets $held]
puts $report "held nets without their wire after the route: $lost"
check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set added {}
foreach file_name {5_4_eco_shift.cells 5_5_eco_repair.cells} {
  lappend added {*}[read_names $::env(RESULTS_DIR)/$file_name]
}
set unconnected {}
set counted 0
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  incr counted
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected "$name/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "supply pins: $counted added cells, [llength $unconnected] supply pins unconnected"
if {[llength $unconnected] > 0} {
  close $report
  error "eco: supply pins unconnected: [join [lrange $unconnected 0 19] {, }]"
}

if {![design_is_routed]} {
  close $report
  error "eco: the design has unrouted nets"
}
close $report
write_db $::env(RESULTS_DIR)/5_6_eco_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_route.spef
