source $::env(STONECROP_ROOT)/flow/eco_session.tcl
eco_load $::env(RESULTS_DIR)/5_4_eco_shift.odb
set spef $::env(OBJECTS_DIR)/5_5_eco_repair.spef
eco_extract $spef
eco_constraints flow/stonecrop_fts.sdc $spef
set report [open $::env(REPORTS_DIR)/5_5_eco_repair.rpt w]
puts $report [eco_figures "line modes before"]

remove_fillers
set before [eco_snapshot]
set block [ord::get_db_block]

# insert_buffer legalizes each new buffer, and stops on a division by zero while the legalizer has no grid, so it
# gets one from a pass over the unchanged placement first.
eco_legalize $before

# threshold swaps
# A routed block gains most from threshold swaps, which keep every footprint and wire. Cells on the failing paths
# move to SLVT, worst paths first, as long as the share of SLVT cells stays under the stage's limit. Flops and the
# clock tree keep their flavour. The swaps come before the incremental global routing starts, since it would take
# every net of a swapped cell as changed and remove its detailed wire (22,804 nets in a first run).
set room [eco_slvt_room $::env(ECO_SLVT_LIMIT_PCT)]
eco_swap_setup $report 0 room
global_route -start_incremental
est::set_parasitics_src detailed_routing

# insert_buffer appends a number to the names that it is given, so each new buffer is found as the driver of one
# of the loads that it took over.
proc inserted_buffer {load} {
  return [[[$load getNet] getFirstOutput] getInst]
}

# port buffers
# The scan inputs were buffered before the chains were stitched, so some of them reach a flop directly. An input
# that meets anything but buffers and clock gates gets a buffer of its own at its pin.
set held {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set bare {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set bare $iterm
    }
  }
  if {$bare eq ""} continue
  set port [$bterm getName]
  set stem [regsub {\[(\d+)\]$} $port {_\1}]
  set box [$bterm getBBox]
  set x [expr {[ord::dbu_to_microns [$box xCenter]]}]
  set y [expr {[ord::dbu_to_microns [$box yCenter]]}]
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [sta::find_net [$net getName]] -location [list $x $y] \
    -buffer_name ${stem}_buffer -net_name ${stem}_buffered
  set buffer [inserted_buffer $bare]
  lappend held $buffer
  puts $report "port buffer: $port through [$buffer getName]"
}

# slew and capacitance
# repair_design judges a net by its own wire estimate, which reads far less than the extracted route here (222 ps
# against 362 ps at the loads of a BUFx10 with 50 of them), so it leaves these nets as they are. Each net that
# breaks a limit at either corner is buffered by hand instead: its loads in up to two groups split across their
# longer side, each group behind a buffer halfway between the driver and the group's centre. A second round takes
# the nets that the first one left.
proc limit_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set slew_buffers 0
foreach round {1 2} {
  foreach net [limit_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found driver_x driver_y
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set driver_x [$box xCenter]
      set driver_y [$box yCenter]
    }
    set groups [list $loads]
    if {[llength $loads] > 8} {
      set box [$net getTermBBox]
      set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
      set ranked [lmap entry [lsort -integer -index $axis [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]] {
        lindex $entry 0
      }]
      set half [expr {[llength $ranked] / 2}]
      set groups [list [lrange $ranked 0 [expr {$half - 1}]] [lrange $ranked $half end]]
    }
    foreach group $groups {
      if {[llength $group] <= 8} {
        set master BUFx4_ASAP7_75t_L
      } elseif {[llength $group] <= 24} {
        set master BUFx8_ASAP7_75t_L
      } else {
        set master BUFx12_ASAP7_75t_L
      }
      lassign [centre $group] x y
      set x [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]]
      set y [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]
      set pins [lmap iterm $group {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name eco_slew_buffer -net_name eco_slew_net
      set buffer [inserted_buffer [lindex $group 0]]
      lappend held $buffer
      incr slew_buffers
      puts $report "slew buffer, round $round: [$buffer getName] ($master) for [llength $group] loads of [$net getName]"
    }
  }
  puts $report [eco_figures "after slew round $round"]
}

# The repairs below could take these buffers out again, so they are held until the end.
foreach buffer $held {
  $buffer setDoNotTouch 1
}

# setup
# Buffering, cloning and buffer removal build trees from global routes, which stop on nets whose routes came from
# the guides (RSZ-0074), so the repair sizes up and swaps pins, on the worst endpoints for a bounded number of
# iterations. It still swaps thresholds as well (698 cells in the trial 11 run), and those keep their wires.
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns $::env(ECO_TNS_END_PERCENT) \
               -max_iterations $::env(ECO_SETUP_ITERATIONS) -sequence sizeup,swap -verbose} message]} {
  puts $report "setup repair stopped: $message"
}
puts $report [eco_figures "after setup repair"]

# hold
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
  puts $report "hold repair stopped: $message"
}
puts $report [eco_figures "after hold repair"]

foreach buffer $held {
  $buffer setDoNotTouch 0
}
eco_legalize $before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
puts $report "new instances: [llength [eco_new_instances $before]]"
eco_write_names [eco_touched_nets $before] $::env(RESULTS_DIR)/5_5_eco_repair.nets
eco_write_names [eco_new_instances $before] $::env(RESULTS_DIR)/5_5_eco_repair.cells
close $report

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco_repair.sdc
write_db $::env(RESULTS_DIR)/5_5_eco_repair.odb
