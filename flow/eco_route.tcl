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

# held nets
# In this build the router builds its whole routing grid around every wired net, and on this block its first
# iteration passed 24 GB with or without global routes on those nets. Every net that keeps its wire is therefore
# handed to it as a special net: its wire, vias and patches copied as special shapes that end where the metal ends.
# The copies go again after the route, and the nets are regular once more with their own wires untouched. The
# patches are read from a DEF of the block, since the wire path iterator leaves them out.
proc def_patches {file_name} {
  set patches {}
  set file [open $file_name]
  set in_nets 0
  set name ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> found]} {
      set name $found
    }
    if {[regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: \d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
           -> layer x y left bottom right top]} {
      dict lappend patches $name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    }
  }
  close $file
  return $patches
}

proc hold_net {net patches} {
  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
  }
  $net clearGuides
  $net setSpecial
}

set def_file $::env(OBJECTS_DIR)/5_6_eco_held.def
write_def $def_file
set patches [def_patches $def_file]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  hold_net $net [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
  lappend held $net
}
unset patches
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
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
set lost 0
foreach net $held {
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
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
