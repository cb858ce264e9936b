# the fix ECO's routed block, read from the edited DEF with the touched nets' routes spliced in
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_6_eco_fix_route.def
set block [ord::get_db_block]

# supplies
# A DEF keeps no global connection rules, so the cells' supply pins are tied again as the grid step ties them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  error "eco fix load: [llength $loose] supply pins on no net: [join [lrange $loose 0 9] {, }]"
}
set file [open $::env(RESULTS_DIR)/5_5_eco_fix.dont_touch]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  if {![regexp {^(inst|net) (.+)$} $line -> kind name]} {
    error "eco fix load: unread line '$line' in 5_5_eco_fix.dont_touch"
  }
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco fix load: no $kind $name in the routed DEF"
  }
  $object setDoNotTouch 1
}
close $file

set report [open $::env(REPORTS_DIR)/5_6_eco_fix_route.rpt a]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts $report "nets without a wire in the spliced block: $unrouted"
check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_fix_antennas.log
set routed [design_is_routed]
puts $report "routed: $routed"
close $report
if {$unrouted > 0 || !$routed} {
  error "eco fix load: $unrouted nets without a wire, routed $routed"
}
write_db $::env(RESULTS_DIR)/5_6_eco_fix_route.odb

# The platform's layer and via resistances join the extraction, as in the other ECO sessions and at sign-off. They
# are given in the Liberty's units, so one library is read first.
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_fix_route.spef
