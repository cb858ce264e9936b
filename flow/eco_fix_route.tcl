# route session of the fix ECO (flow/eco_fix.tcl)
# A routed block read with read_db stops the router as it writes its result (DRT-0300, 'Preferred access point is
# not found', on trial 20's fix ECO; a crash on trial 17's hand repairs), so this session builds a fresh database
# from the LEFs and the edited DEF. Every net is routed globally, so that the touched nets' guides keep to where the
# others leave room; every net that kept its wire is then held as a special net while the touched ones are routed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(STONECROP_ROOT)/flow/eco_held.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set def_file $::env(RESULTS_DIR)/5_5_eco_fix.def
read_def $def_file
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/5_5_eco_fix.dont_touch]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  if {![regexp {^(inst|net) (.+)$} $line -> kind name]} {
    error "eco fix route: unread line '$line' in 5_5_eco_fix.dont_touch"
  }
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco fix route: no $kind $name in the edited DEF"
  }
  $object setDoNotTouch 1
}
close $file
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set report [open $::env(REPORTS_DIR)/5_6_eco_fix_route.rpt w]

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts $report "nets without a wire before the route: $unrouted"

global_route -congestion_report_file $::env(REPORTS_DIR)/5_6_eco_fix_congestion.rpt -verbose
set held [hold_routed_nets $def_file]
puts $report "nets held as routed: [llength $held]"
set drc $::env(REPORTS_DIR)/5_6_eco_fix_route_drc.rpt
detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations 0
if {[file exists $drc]} {
  set file [open $drc]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts $report "detailed route violations: $violations"
release_held_nets $held

# The router drops the wires of the nets that were held as special nets, so the routes of the touched nets are
# spliced into the edited DEF instead: each net that had no wire there and has one now takes its routed entry.
set routed_def $::env(OBJECTS_DIR)/5_6_eco_fix_routed.def
write_def $routed_def

proc def_entry_routed {entry} {
  return [expr {[lsearch -regexp $entry {\+ ROUTED }] >= 0}]
}

proc def_net_entries {file_name} {
  set entries {}
  set file [open $file_name]
  set in_nets 0
  set name ""
  set entry {}
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
      set entry {}
    }
    if {$name eq ""} continue
    lappend entry $line
    if {[string match *\; [string trim $line]]} {
      if {[def_entry_routed $entry]} {
        dict set entries $name $entry
      }
      set name ""
    }
  }
  close $file
  return $entries
}


set routed_entries [def_net_entries $routed_def]
set spliced 0
set edited [open $def_file]
set output [open $::env(RESULTS_DIR)/5_6_eco_fix_route.def w]
set in_nets 0
set name ""
set entry {}
while {[gets $edited line] >= 0} {
  if {!$in_nets || [string match "END NETS*" $line]} {
    set in_nets [expr {$in_nets || [regexp {^NETS } $line]}]
    if {[string match "END NETS*" $line]} {
      set in_nets 0
    }
    puts $output $line
    continue
  }
  if {$name eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
    set entry {}
  }
  if {$name eq ""} {
    puts $output $line
    continue
  }
  lappend entry $line
  if {![string match *\; [string trim $line]]} continue
  if {![def_entry_routed $entry] && [dict exists $routed_entries $name]} {
    set entry [dict get $routed_entries $name]
    incr spliced
  }
  puts $output [join $entry \n]
  set name ""
}
close $edited
close $output
puts $report "routed nets spliced into the edited DEF: $spliced of $unrouted"
close $report
if {$violations > 0 || $spliced != $unrouted} {
  error "eco fix route: $violations violations, $spliced of $unrouted nets spliced"
}
