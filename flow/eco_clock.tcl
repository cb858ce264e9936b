# A leaf buffer placed beside its clock gate with its registers 15 to 25 um away left 349 clock pins over the slew
# limit in trial 16b. Each slow leaf's buffer moves to the middle of its registers, and a leaf spread wider than
# ECO_CLOCK_SPLIT_UM is split in two, a copy of the buffer on the same parent net driving the far half. The edited
# block goes out as a DEF with the touched nets unrouted, for flow/eco_clock_route.tcl.
source $::env(STONECROP_ROOT)/flow/eco_session.tcl
foreach library [eco_libraries typical] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_3_eco_clock.rpt w]

# sign-off's extraction, and the clock slews at TT as sign-off reads them (the larger of rise and fall)
set spef $::env(RESULTS_DIR)/5_3_eco_clock_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
set here [pwd]
cd $::env(STONECROP_ROOT)
read_sdc constraints/eth.sdc
cd $here
read_spef $spef

proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# get_property gives slews in the user's time unit, ps here
set limit [sta::time_sta_ui [expr {$::env(ECO_CLOCK_SLEW_PS) * 1e-12}]]
set leaves {}
set slow_pins 0
set worst 0.0
foreach pin [get_pins [all_registers -clock_pins]] {
  set slew [clock_pin_slew $pin]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $limit} continue
  incr slow_pins
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set leaves [$net getName] 1
}
puts $report [format "clock pins over %.0f ps at TT before: %d on %d leaves, worst %.3g s" \
  $::env(ECO_CLOCK_SLEW_PS) $slow_pins [dict size $leaves] [sta::time_ui_sta $worst]]

# the pin places of a leaf's loads
proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $iterm $x $y]
  }
  return $points
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc spread {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

# two groups by place: seeded with the two loads farthest apart, then ten rounds of nearest centre
proc split_points {points} {
  set best -1
  foreach a $points {
    foreach b $points {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $best} {
        set best $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups {{} {}}
    foreach point $points {
      lassign $point iterm x y
      set distances [lmap c $centres {expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}}]
      set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $index [concat [lindex $groups $index] [list $point]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} break
    set centres [lmap group $groups {centre $group}]
  }
  return $groups
}

# A buffer is placed with its middle at the point; the legalizer puts it on the nearest free site.
proc place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set split_dbu [expr {round($::env(ECO_CLOCK_SPLIT_UM) * [$block getDbUnitsPerMicron])}]
set before [eco_snapshot]
remove_fillers
set free {}
set moved 0
set copies 0
set skipped {}
foreach name [dict keys $leaves] {
  set net [$block findNet $name]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set inst [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    lappend skipped $name
    continue
  }
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set parent [$input getNet]
  set points [load_points $net]
  if {[llength $points] < 2 || [spread $points] <= $split_dbu} {
    place_at $inst [centre $points]
    lappend free [$inst getName]
    incr moved
    continue
  }
  lassign [split_points $points] near far
  place_at $inst [centre $near]
  lappend free [$inst getName]
  incr moved
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_eco"]
  set copy_net [odb::dbNet_create $block "${name}_eco"]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at $copy [centre $far]
  lappend free [$copy getName]
  incr copies
}
puts $report "leaf buffers moved: $moved, copies added: $copies, leaves not driven by a buffer: [llength $skipped] [join $skipped { }]"

eco_legalize $before $free
global_connect
filler_placement $::env(FILL_CELLS)
check_placement

# The touched nets lose their wires and are routed in the next session.
set touched [eco_touched_nets $before]
set count 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr count
}
puts $report "touched nets: [llength $touched], wires removed: $count"
eco_write_names $touched $::env(RESULTS_DIR)/5_3_eco_clock.nets

# a DEF carries no dont-touch marks, so the next session sets them again
set marked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend marked "net [$net getName]"
  }
}
eco_write_names $marked $::env(RESULTS_DIR)/5_3_eco_clock.dont_touch
close $report
write_def $::env(RESULTS_DIR)/5_3_eco_clock_edit.def
