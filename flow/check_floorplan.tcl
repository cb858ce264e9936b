# usage: openroad -exit -no_init flow/check_floorplan.tcl, with CHECK_ODB naming the placed database
# Holds the placed design and flow/config.mk to the floorplan of the specification.

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

# settings
set config [open [file join [file dirname [info script]] config.mk]]
set settings {}
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach {key wanted} {DIE_AREA {0 0 238.75 159.895} MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $key] || [dict get $settings $key] ne $wanted} {
    fault "setting $key is [expr {[dict exists $settings $key] ? [dict get $settings $key] : {unset}}], not $wanted"
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  ord::dbu_to_microns $value
}
set width [um [$die dx]]
set height [um [$die dy]]

# outline, frozen with the RTL
if {abs($width - 238.75) > 0.001 || abs($height - 159.895) > 0.001} {
  fault [format "outline %.3f x %.3f um is not the frozen 238.750 x 159.895 um" $width $height]
}
set ratio [expr {$width / $height}]
if {abs($ratio - 1.5) > 0.02} {
  fault [format "outline %.2f x %.2f um is %.3f:1, not 1.5:1 west to east" $width $height $ratio]
}

# utilization of the core by cells and macros
# Fill and decap cells of a routed database are left out.
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {$utilization < 50 || $utilization > 70} {
  fault [format "placed utilization %.1f%% lies outside 50 to 70%%" $utilization]
}

# macros
# Banks 0 and 1 against the north edge, 2 and 3 against the south edge, all in the west 45% of the width, payload
# mirrored to face its metadata macro and the south banks mirrored about the x axis.
set halo [ord::microns_to_dbu 1.08]
if {[llength $macros] != 8} {
  fault "[llength $macros] macros, not 8"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {\[([0-3])\\?\]} $name -> lane] || ![regexp {(payload|metadata)} $name -> role]} {
    fault "macro $name has no lane or role"
    continue
  }
  if {$lane < 2} {
    set wanted [expr {$role eq "payload" ? "MY" : "R0"}]
  } else {
    set wanted [expr {$role eq "payload" ? "R180" : "MX"}]
  }
  if {[$inst getOrient] ne $wanted} {
    fault "macro $name is [$inst getOrient], not $wanted"
  }
  if {$lane < 2 && [$core yMax] - [$box yMax] > [ord::microns_to_dbu 0.5]} {
    fault "macro $name of bank $lane is not against the north edge"
  }
  if {$lane >= 2 && [$box yMin] - [$core yMin] > [ord::microns_to_dbu 0.5]} {
    fault "macro $name of bank $lane is not against the south edge"
  }
  if {[$box xMax] - [$die xMin] > 0.45 * [$die dx]} {
    fault "macro $name reaches beyond the west 45% of the width"
  }
}

# keep-outs
# No cell lies within the halo of a macro, and each channel and its mouth is a soft blockage.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fault "cell [$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 4} {
  fault "$soft soft blockages, fewer than the four channels"
}

# pins
proc pin_place {term} {
  set pin [lindex [$term getBPins] 0]
  if {$pin eq "" || $pin eq "NULL"} {
    return {}
  }
  set box [lindex [$pin getBoxes] 0]
  list [[$box getTechLayer] getName] $box
}
set north_half [expr {([$die yMin] + [$die yMax]) / 2}]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set place [pin_place $term]
  if {$place eq ""} {
    fault "port $name is not placed"
    continue
  }
  lassign $place layer box
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob $name {
    west_* - clk_eth - clk_otn - rst_core_n {set side west; set wanted M4}
    east_* {set side east; set wanted M4}
    ring_* - clk_ring - rst_ring_n {set side north; set wanted M5}
    scan_* - clk_scan {set side south; set wanted M5}
    default {set side none; set wanted none}
  }
  set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
  if {$side eq "none" || ![dict get $on $side]} {
    fault "port $name is not on the $side edge"
  }
  if {$layer ne $wanted} {
    fault "port $name is on $layer, not $wanted"
  }
  if {[regexp {^(west_block|east_block)\[(\d+)\]$} $name -> bus bit] ||
      [regexp {^(west_slot|east_client)\[(\d+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / ([string match *block $bus] ? 66 : 6)}]
    if {($lane < 2) != ($y > $north_half)} {
      fault "port $name of lane $lane is in the wrong half of its edge"
    }
  }
}

# routing layers
# Signals route on M2 to M7. The settings above give the router that range, and no port lies outside it.
set top_layer [[ord::get_db_tech] findLayer M7]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fault "port [$term getName] has a shape on [$layer getName]"
      }
    }
  }
}

# scan
# Every register outside the select registers of the core clock mux is a scan flop, and every scan flop has its
# SE on scan_en and its SI driven.
set line_clocks [list [[$block findBTerm clk_eth] getNet] [[$block findBTerm clk_otn] getNet]]
# after the tree the line clocks reach the select registers through the repeaters that the tree step puts on them
for {set index 0} {$index < [llength $line_clocks]} {incr index} {
  foreach term [[lindex $line_clocks $index] getITerms] {
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$term isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend line_clocks [$output getNet]
        }
      }
    }
  }
}
# scan_en reaches the flops through the port buffer and repair buffers
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach term [[lindex $enable_nets $index] getITerms] {
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$term isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend enable_nets [$output getNet]
        }
      }
    }
  }
}
set plain 0
set scan 0
set unstitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] ni $enable_nets || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr unstitched
    }
  } elseif {[string match DFF* $master] && [[$inst findITerm CLK] getNet] ni $line_clocks} {
    incr plain
  }
}
if {$plain > 0} {
  fault "$plain registers are not scan flops ($scan are)"
}
if {$unstitched > 0} {
  fault "$unstitched scan flops are off the chains"
}
foreach chain {0 15} {
  if {[[$block findBTerm "scan_out\[$chain\]"] getNet] eq "NULL"} {
    fault "scan_out\[$chain\] is not driven"
  }
}

puts [format "outline %.2f x %.2f um, %.1f%% utilized, %d macros, %d soft blockages" $width $height $utilization [llength $macros] $soft]
if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: clean"
