# routed ECO of the last layout faults, part of make final
# Each edit below names the cells that it mends, as the sign-off run of the layout named them, and stops the stage
# if one of them is missing, so that a new layout shows at once which edits it still needs. The edits touch a
# handful of nets, whose wires go here. The edited block is written as a DEF, from which the route session
# (flow/eco_fix_route.tcl) routes them while every other wire is held. An empty list leaves its kind of edit out.
source $::env(STONECROP_ROOT)/flow/eco_session.tcl
eco_load $::env(RESULTS_DIR)/$::env(ECO_FIX_INPUT)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_5_eco_fix.rpt w]

# the cells and nets of trial 21's faults, as its sign-off run named them
# Trial 21 fails the slew limit at FF on nine loads of one select net, and the clock slew limit at TT on seven
# context registers below two leaf buffers of gated branches (runs/trial-21.rst).
set short_net_names {}
set slew_driver_names {place24255 clkbuf_2_0_0__115715_ clkbuf_2_2_0__115724_}
set hold_flop_names {}
set hold_buffer_master BUFx2_ASAP7_75t_R
set skew_flop_names {}

proc fix_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco fix: no cell $name in this layout"
  }
  return $inst
}

proc fix_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco fix: no net $name in this layout"
  }
  return $net
}

proc fix_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco fix: no cell master $name"
  }
  return $master
}

proc fix_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# pin centre of an instance terminal, in database units
proc fix_pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers
set before [eco_snapshot]
set touched_by_hand {}

# 1. a short to a supply
# Trial 20: the detailed router reported no violation, but the GDS shorted VSS to a signal net where the net's M4
# wire ended beside the VIA45 of a VSS strap. The net keeps its cells and pins: its wire goes and it is routed again.
foreach short_net_name $short_net_names {
  set short_net [fix_net $short_net_name]
  lappend touched_by_hand [$short_net getName]
  puts $report "short: net [$short_net getName] routed again ([llength [$short_net getITerms]] pins)"
}

# 2. slew on a wide net
# One buffer drives the version select of a PTP lane to 97 loads over the lane's field, and the far loads see more
# than 0.32 ns (trial 20: up to 0.39 ns at FF; trial 21: up to 0.3237 ns at FF, where a swap to SLVT took off only
# 2 ps, since the slew comes from the wire). In trial 21 two clock leaves below context clock gates, 16 and 19
# registers each, reach 61.4 and 64.5 ps at TT against 60. A second buffer of the same kind, fed from the same
# net, takes the loads of the half farther from the first: the loads are split in two groups by two-means
# clustering of their places, and the new buffer stands at the centre of the group that the first buffer does not
# sit in. Its net takes the first net's kind, so that a clock leaf stays a clock net.
foreach slew_driver_name $slew_driver_names {
  set driver [fix_inst $slew_driver_name]
  set select_net [[$driver findITerm Y] getNet]
  set source_net [[$driver findITerm A] getNet]
  set loads {}
  foreach iterm [$select_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set driver_point [fix_pin_point [$driver findITerm Y]]
  set points [lmap iterm $loads {fix_pin_point $iterm}]
  # start from the load farthest from the driver and the driver itself
  set far 0
  set far_distance -1
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - [lindex $driver_point 0]) + abs([lindex $point 1] - [lindex $driver_point 1])}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far $index
    }
    incr index
  }
  set centres [list $driver_point [lindex $points $far]]
  for {set round 0} {$round < 20} {incr round} {
    set groups {}
    set sums {{0 0 0} {0 0 0}}
    foreach point $points {
      set best 0
      set best_distance ""
      foreach centre $centres index {0 1} {
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lappend groups $best
      lset sums $best [list [expr {[lindex $sums $best 0] + [lindex $point 0]}] \
        [expr {[lindex $sums $best 1] + [lindex $point 1]}] [expr {[lindex $sums $best 2] + 1}]]
    }
    set centres [lmap sum $sums {
      expr {[lindex $sum 2] ? [list [expr {[lindex $sum 0] / [lindex $sum 2]}] [expr {[lindex $sum 1] / [lindex $sum 2]}]] : [list 0 0]}
    }]
  }
  set moved {}
  foreach iterm $loads group $groups {
    if {$group == 1} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0 || [llength $moved] == [llength $loads]} {
    error "eco fix: the loads of [$select_net getName] did not split ([llength $moved] of [llength $loads])"
  }
  set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set clone_net [odb::dbNet_create $block [$select_net getName]_split]
  $clone_net setSigType [$select_net getSigType]
  [$clone findITerm A] connect $source_net
  [$clone findITerm Y] connect $clone_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $clone_net
  }
  lassign [lindex $centres 1] x y
  fix_place $clone $x $y
  puts $report "slew: [$driver getName] keeps [expr {[llength $loads] - [llength $moved]}] loads of [$select_net getName],\
    [$clone getName] takes [llength $moved] on [$clone_net getName] at\
    ([format %.2f [expr {$x / 1000.0}]], [format %.2f [expr {$y / 1000.0}]]) um"
}

# 3. shift hold from a scan input
# Trial 20: the first flop of one chain missed hold at FF in shift by 0.6 ps, scan_in to its SI pin. A buffer in
# front of the SI pin alone adds about 15 ps there and leaves every other load of the input as it was.
set hold_index 0
foreach hold_flop_name $hold_flop_names {
  set flop [fix_inst $hold_flop_name]
  set si [$flop findITerm SI]
  set si_net [$si getNet]
  set delay [odb::dbInst_create $block [fix_master $hold_buffer_master] eco_fix_hold_si_$hold_index]
  set delay_net [odb::dbNet_create $block eco_fix_hold_si_${hold_index}_net]
  [$delay findITerm A] connect $si_net
  [$delay findITerm Y] connect $delay_net
  $si disconnect
  $si connect $delay_net
  lassign [fix_pin_point $si] x y
  fix_place $delay $x $y
  puts $report "shift hold: [$delay getName] in front of [$flop getName]/SI, fed by [$si_net getName]"
  incr hold_index
}

# 4. port skew of chain ends
# Trial 20: the last flop of one chain and the first of the next sat on the deepest branch of a gated clock tree,
# 84 and 54 ps after the mean clock arrival of the port registers at SS, against 47. Their clock pins move up that
# branch, to the net of the buffer that the clock gate drives, which the other flops of the branch reach one level
# lower.
foreach name $skew_flop_names {
  set flop [fix_inst $name]
  set clock [$flop findITerm CLK]
  set net [$clock getNet]
  set chain {}
  for {set level 0} {$level < 8} {incr level} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} break
    set upper [$output getInst]
    lappend chain $net
    if {[string match ICG* [[$upper getMaster] getName]]} break
    set net [[$upper findITerm A] getNet]
  }
  if {$output eq "NULL" || ![string match ICG* [[$upper getMaster] getName]] || [llength $chain] < 3} {
    error "eco fix: the clock of $name is not two buffers or more below a clock gate"
  }
  set target [lindex $chain end-1]
  set old [$clock getNet]
  $clock disconnect
  $clock connect $target
  puts $report "port skew: [$flop getName] clock from [$old getName] to [$target getName], below [$upper getName]"
}

eco_legalize $before
set touched [lsort -unique [concat [eco_touched_nets $before] $touched_by_hand]]
eco_write_names $touched $::env(RESULTS_DIR)/5_5_eco_fix.nets
eco_write_names [eco_new_instances $before] $::env(RESULTS_DIR)/5_5_eco_fix.cells
foreach name [eco_new_instances $before] {
  set inst [$block findInst $name]
  puts $report "new cell $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# The touched nets lose their wires. The clock tree's nets carry a rule of double width and spacing, with which the
# one touched clock net, 50 um wide, found no room between the held wires (30 violations after 20 iterations); it is
# routed to the layers' own rule, which sign-off holds every net to.
set removed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    puts $report "rule of double width and spacing taken off [$net getName]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts $report "touched nets: [llength $touched], wires removed: $removed"

global_connect
filler_placement $::env(FILL_CELLS)
check_placement

# a DEF carries no dont-touch marks, so the route session sets them again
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
eco_write_names $marked $::env(RESULTS_DIR)/5_5_eco_fix.dont_touch
close $report
write_db $::env(RESULTS_DIR)/5_5_eco_fix.odb
write_def $::env(RESULTS_DIR)/5_5_eco_fix.def
