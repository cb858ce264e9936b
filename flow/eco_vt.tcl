# Threshold swaps keep every footprint and wire, so the detailed route and its parasitics stay valid. One mode's
# constraints cannot replace another's in a session, so each mode has a session of its own, reading the last one's
# database.
source $::env(STONECROP_ROOT)/flow/eco_session.tcl
set mode $::env(ECO_MODE)
foreach library [eco_libraries slow] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_VT_IN)
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set ::clock_tree_built 1
set here [pwd]
cd $::env(STONECROP_ROOT)
read_sdc constraints/$mode.sdc
cd $here
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco_vt_$mode.rpt w]
set margin $::env(ECO_SETUP_MARGIN)
set room [eco_slvt_room $::env(ECO_SLVT_LIMIT_PCT)]
puts $report "SLVT room: $room cells"
puts $report [eco_figures "$mode slow before"]

# setup
# A flop joins the swaps only where its pins keep the guard's hold slack at FF in every mode, since an SLVT flop
# launches earlier.
set flops {}
set flop_slack {}
foreach file_name [glob $::env(RESULTS_DIR)/5_4_eco_hold_*.flops] {
  set file [open $file_name]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name slack
    if {![dict exists $flop_slack $name] || $slack < [dict get $flop_slack $name]} {
      dict set flop_slack $name $slack
    }
  }
  close $file
}
dict for {name slack} $flop_slack {
  if {$slack >= $::env(ECO_FLOP_HOLD_GUARD)} {
    dict set flops $name 1
  }
}
puts $report "flops that may move to SLVT: [dict size $flops] of [dict size $flop_slack]"
set setup_swaps [eco_swap_setup $report $margin room $flops]

# slew: the driver of each pin over the limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_swaps {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts $report "slew: $name is a port"
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} {
    puts $report "slew: $name has no cell driver"
    continue
  }
  set inst [$driver getInst]
  if {![eco_swappable $inst] || [string match *_SL [[$inst getMaster] getName]] || $room <= 0} {
    puts $report "slew: $name, driver [$inst getName] ([[$inst getMaster] getName]) not swapped"
    continue
  }
  $inst swapMaster [eco_flavour $inst SL]
  lappend slew_swaps [$inst getName]
  incr room -1
}
puts $report "slew swaps: [llength [lsort -unique $slew_swaps]] drivers to SLVT"
puts $report [eco_figures "$mode slow after setup and slew swaps"]

# setup slack of the cells on hold paths
proc worst_setup {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set candidates {}
foreach file_name [glob -nocomplain $::env(RESULTS_DIR)/5_4_eco_hold_*.cells] {
  set file [open $file_name]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set candidates $name 1
    }
  }
  close $file
}
set file [open $::env(RESULTS_DIR)/5_4_eco_vt_$mode.slack w]
foreach name [dict keys $candidates] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    puts $file [list $name [worst_setup $inst]]
  }
}
close $file

# hold
# In the last session, a cell on a hold path moves one flavour slower where every mode left it the guard's setup
# slack, and moves back if setup in this mode then misses the margin at the cell.
set hold_swaps {}
if {$::env(ECO_HOLD_APPLY)} {
  set spare {}
  foreach file_name [glob $::env(RESULTS_DIR)/5_4_eco_vt_*.slack] {
    set file [open $file_name]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} continue
      lassign $line name slack
      if {![dict exists $spare $name] || $slack < [dict get $spare $name]} {
        dict set spare $name $slack
      }
    }
    close $file
  }
  set guard $::env(ECO_HOLD_SETUP_GUARD)
  dict for {name worst} $spare {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set slower [eco_flavour $inst [expr {[string match *_SL $master] ? "L" : "R"}]]
    if {$worst < $guard || $slower eq "NULL"} {
      puts $report [format "hold: %s (%s) kept, setup slack %.1f ps" $name $master $worst]
      continue
    }
    $inst swapMaster $slower
    lappend hold_swaps [list $inst $master]
    puts $report [format "hold: %s %s to %s, setup slack %.1f ps" $name $master [$slower getName] $worst]
  }
  foreach entry $hold_swaps {
    lassign $entry inst master
    if {[worst_setup $inst] < $margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts $report "hold: [$inst getName] back to $master, setup in $mode"
    }
  }
  puts $report [eco_figures "$mode slow after hold swaps"]
}
puts $report "cells swapped: [llength [lsort -unique $setup_swaps]] for setup, [llength [lsort -unique $slew_swaps]] for\
  slew, [llength $hold_swaps] for hold; SLVT room left: $room cells"
close $report
write_db $::env(RESULTS_DIR)/$::env(ECO_VT_OUT)
