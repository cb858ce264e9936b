# register file clocks
# Each register file clock pin joins the leaf of its own clock's tree whose driver is nearest, so that it is clocked
# like the flops that feed it.
set block [ord::get_db_block]
foreach entry $::register_file_clocks {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$inst getLocation] pin_x pin_y

  set leaves {}
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock tree: no net $root_name for $inst_name/$pin_name"
  }
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]] && [string match clk* [[$load getInst] getName]]} {
        # the tree's dummy loads drive nothing
        set output [[[$load getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }

  set best NULL
  set best_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock tree: no leaf of $root_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts "clock tree: $inst_name/$pin_name on [$best getName], one of [llength $leaves] leaves, [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# constraints on the built tree
set ::clock_tree_built 1
source $::env(STONECROP_ROOT)/flow/stonecrop_fts.sdc
estimate_parasitics -placement

# repair
# Setup repair after the tree takes about 3.6 s an iteration on this block, and the full set of failing endpoints
# would take over an hour, so it is meant to be bounded here and continued after global routing. Trial 7 showed that
# -max_iterations does not stop it at 150 iterations of the repair table. Hold is repaired in full.
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 150 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
