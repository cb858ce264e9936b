set step $::env(READBACK_STEP)
if {$step ni {place top block compare}} {
  error "readback: no step $step"
}
set views [file normalize $::env(READBACK_VIEWS)]
set work [file normalize $::env(READBACK_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7

# ports timed in each mode, by the clock at the block's pin
array set timed_ports {
  eth {{west_block[0]} clk_eth input {east_block[0]} clk_eth output {ring_in_data[0]} clk_ring input {ring_out_data[0]} clk_ring output}
  otn {{west_block[1]} clk_otn input {east_block[1]} clk_otn output {ring_in_data[0]} clk_ring input {ring_out_data[0]} clk_ring output}
  shift {{scan_in[0]} clk_scan input {scan_out[0]} clk_scan output}
}

proc need {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "readback: $file is missing or empty"
  }
  return $file
}

# the kit's cells of one corner, the sequential ones without the clock gates' condition, as the views were written
source [file dirname [file dirname [file normalize [info script]]]]/flow/gate_liberty.tcl
proc read_corner_libraries {corner} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
      read_liberty [gate_condition_free [glob $library_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}.lib*] \
        $::work/kit_liberty]
    }
  }
}

# one report_checks, kept in the session's report file and split into columns by its header
proc path_report {label format args} {
  sta::redirect_string_begin
  report_checks {*}$args -format $format -fields {slew cap} -digits 3 -sort_by_slack
  set text [sta::redirect_string_end]
  puts $::report_file "### $label\n$text"
  flush $::report_file

  set columns {}
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Cap\s+Slew\s+Delay\s+Time\s+Description} $line]} {
      foreach word {Cap Slew Delay Time} {
        dict set columns [expr {[string first $word $line] + [string length $word] - 1}] $word
      }
      set time_end [expr {[string first Time $line] + 3}]
      continue
    }
    if {![dict size $columns] || [regexp {^\s*-*\s*$} $line]} continue
    # Fields are right-aligned under their headings, and a wide figure pushes the rest of its line right.
    set row {}
    set description ""
    foreach span [regexp -all -inline -indices {\S+} $line] {
      lassign $span first last
      set token [string range $line $first $last]
      if {![string is double $token] || $last > $time_end + 3} {
        set description [string trim [string range $line $first end]]
        break
      }
      set nearest ""
      foreach end [dict keys $columns] {
        if {abs($end - $last) <= 3 && ![dict exists $row [dict get $columns $end]]} {
          set nearest [dict get $columns $end]
          break
        }
      }
      if {$nearest eq ""} {
        error "readback: $label: cannot read the line '$line'"
      }
      dict set row $nearest $token
    }
    regsub {^[v^] } $description "" description
    dict set row description $description
    lappend rows $row
    # only the worst path, which comes first
    if {[string match "slack *" $description]} break
  }
  if {![llength $rows]} {
    error "readback: $label: no path in the report"
  }
  return $rows
}

# the first row whose description matches the pattern, after row number start
proc find_row {rows label pattern {start 0}} {
  for {set index $start} {$index < [llength $rows]} {incr index} {
    if {[regexp -- $pattern [dict get [lindex $rows $index] description]]} {
      return $index
    }
  }
  error "readback: $label: no line matching '$pattern'"
}

proc field {rows index name label} {
  set row [lindex $rows $index]
  if {![dict exists $row $name]} {
    error "readback: $label: no $name on the line '[dict get $row description]'"
  }
  return [dict get $row $name]
}

proc optional_incr {rows pattern start} {
  for {set index $start} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    if {[regexp -- $pattern [dict get $row description]] && [dict exists $row Delay]} {
      return [dict get $row Delay]
    }
  }
  return 0
}

proc quoted {name} {
  regsub -all {[][()\\.^$*+?{}|]} $name {\\&}
}

proc figure {kind port value args} {
  puts $::figures [format "%-18s %-22s %10.3f %s" $port $kind $value $args]
}

# the block's own timing of each timed port
# An input's check at the pin is its data delay to the register and the register's check, against the clock's latency
# to that register. An output's delay is its latest and earliest arrival after the launching edge at the clock pin.
proc block_figures {suffix} {
  global timed_ports mode session
  set clock_edge {^clock \S+ \((rise|fall) edge\)$}
  foreach {port clock direction} $timed_ports($mode) {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach {kind delay} {setup max hold min} {
          set label "block $session $port $kind$suffix $edge"
          set rows [path_report $label full -path_delay $delay -${edge}_from [get_ports $port]]
          set at_port [find_row $rows $label {^input external delay$}]
          set arrival_row [find_row $rows $label {^data arrival time$}]
          set capture [find_row $rows $label $clock_edge $arrival_row]
          set required [field $rows [find_row $rows $label {^data required time$}] Time $label]
          find_row $rows $label "^library $kind time$"
          set uncertainty [optional_incr $rows {^clock uncertainty$} $capture]
          set pessimism [optional_incr $rows {^clock reconvergence pessimism$} $capture]
          set data [expr {[field $rows $arrival_row Time $label] - [field $rows $at_port Time $label]}]
          set clock_side [expr {$required - [field $rows $capture Time $label] - $uncertainty - $pessimism}]
          figure $kind$suffix $port [expr {$kind eq "setup" ? $data - $clock_side : $clock_side - $data}] $edge
        }
      } else {
        foreach {kind delay} {clock_to_output max clock_to_output_min min} {
          set label "block $session $port $kind$suffix $edge"
          set rows [path_report $label full -path_delay $delay -${edge}_to [get_ports $port]]
          set launch [field $rows [find_row $rows $label $clock_edge] Time $label]
          set arrival [field $rows [find_row $rows $label {^data arrival time$}] Time $label]
          figure $kind$suffix $port [expr {$arrival - $launch}] $edge
        }
      }
    }
  }
}

if {$step ne "place"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  if {$mode ni {eth otn shift} || $corner ni {SS TT FF}} {
    error "readback: no mode $mode or no corner $corner"
  }
  set session ${mode}_$corner
}

# top placement
# The block is placed from its abstract in a small die, with each register a few microns off the pin that it
# drives or reads.
if {$step eq "place"} {
  read_corner_libraries SS
  read_liberty [need $views/stonecrop_fts_eth_SS.lib]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef [need $views/stonecrop_fts.lef]
  read_verilog [need $work/readback_top.v]
  link_design readback_top

  initialize_floorplan -die_area {0 0 320 240} -core_area {0 0 320 240} -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  place_macro -macro_name block -location {40 40} -orientation R0

  set block [ord::get_db_block]
  set macro [$block findInst block]
  set outline [$macro getBBox]
  foreach inst [$block getInsts] {
    if {$inst eq $macro} continue
    # the block's data pin on the cell's nets, directly or through the input driver
    set pin ""
    set gap 4000
    foreach reach {direct driver} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] eq "CLK"} continue
        foreach other [$net getITerms] {
          if {$reach eq "direct" && [$other getInst] eq $macro} {
            set pin $other
          }
          if {$reach eq "driver" && [$other getInst] ni [list $inst $macro]} {
            foreach next [[$other getInst] getITerms] {
              set next_net [$next getNet]
              if {$next_net eq "NULL" || $next_net eq $net} continue
              foreach far [$next_net getITerms] {
                if {[$far getInst] eq $macro} {
                  set pin $far
                  set gap 8000
                }
              }
            }
          }
        }
      }
      if {$pin ne ""} break
    }
    if {$pin eq ""} {
      error "readback: [$inst getName] reaches no data pin of the block"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set edges [list \
      [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east \
      [expr {[$outline yMax] - $y}] north [expr {$y - [$outline yMin]}] south]
    switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
      west {set x [expr {[$outline xMin] - $gap - $width}]}
      east {set x [expr {[$outline xMax] + $gap}]}
      north {set y [expr {[$outline yMax] + $gap}]}
      south {set y [expr {[$outline yMin] - $gap - $height}]}
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "readback: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um for [[$pin getMTerm] getName]"
  }
  place_pins -hor_layers M4 -ver_layers M5
  detailed_placement
  check_placement
  write_db $work/readback_top.odb
  exit
}

# top timing from the abstract and the timing model
if {$step eq "top"} {
  read_corner_libraries $corner
  read_liberty [need $views/stonecrop_fts_$session.lib]
  read_db [need $work/readback_top.odb]

  create_clock -name clk_eth -period 941 [get_ports clk_eth]
  create_clock -name clk_otn -period 1000 [get_ports clk_otn]
  create_clock -name clk_ring -period 5000 [get_ports clk_ring]
  create_clock -name clk_scan -period 10000 [get_ports clk_scan]
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group clk_eth -group clk_otn -group clk_ring -group clk_scan
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]

  source $platform/setRC.tcl
  estimate_parasitics -placement

  set report_file [open $work/top_$session.rpt w]
  set figures [open $work/top_$session.txt w]
  set clocks {}
  foreach {port clock direction} $timed_ports($mode) {
    lappend clocks $clock
  }
  foreach clock [lsort -unique $clocks] {
    foreach edge {rise fall} {
      set slew [get_property [get_pins block/$clock] slew_max_$edge]
      figure clock_slew $clock $slew $edge clock_slew $slew
    }
  }
  foreach {port clock direction} $timed_ports($mode) {
    set pin [get_pins block/$port]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach {kind delay} {setup max hold min} {
          set label "top $session $port $kind $edge"
          set rows [path_report $label full_clock_expanded -path_delay $delay -${edge}_to $pin]
          set at [find_row $rows $label "^block/[quoted $port] \\(stonecrop_fts\\)$"]
          set slew [field $rows $at Slew $label]
          set check [field $rows [find_row $rows $label "^library $kind time$"] Delay $label]
          figure $kind $port [expr {$kind eq "setup" ? -$check : $check}] $edge slew $slew
          figure slack_$kind $port [field $rows [find_row $rows $label {^slack}] Time $label] $edge
        }
      } else {
        set label "top $session $port clock_to_output $edge"
        set rows [path_report $label full_clock_expanded -path_delay max -${edge}_through $pin]
        set at [find_row $rows $label "^block/[quoted $port] \\(stonecrop_fts\\)$"]
        set clock_pin [find_row $rows $label {^block/\S+ \(stonecrop_fts\)$}]
        if {[dict get [lindex $rows $clock_pin] description] ne "block/$clock (stonecrop_fts)" || $clock_pin != $at - 1} {
          error "readback: $label: the arc does not start at block/$clock"
        }
        # the model's pin carries the block's own load, which the top adds to the net
        set own_load [get_property [get_lib_pins */stonecrop_fts/$port] capacitance]
        set load [expr {[field $rows $at Cap $label] - $own_load}]
        figure clock_to_output $port [field $rows $at Delay $label] $edge load [format %.3f $load]
        figure slack_setup $port [field $rows [find_row $rows $label {^slack}] Time $label] $edge
      }
    }
  }
  close $figures
  close $report_file
  exit
}

# the routed block's own timing of the same ports
# The netlist and parasitics views are read with the mode's constraints, as the timing model was written: without
# port drivers and derates, and with the top's slew at each input and its load on each output. Unlike the model, the
# core clock stays generated at the mux output.
if {$step eq "block"} {
  read_corner_libraries $corner
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_verilog [need $views/stonecrop_fts.v]
  link_design stonecrop_fts
  read_spef [need $views/stonecrop_fts_$corner.spef]

  set top_figures {}
  set file [open [need $work/top_$session.txt]]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 6} {
      lassign $line port kind value edge condition amount
      dict set top_figures $port $edge $kind $amount
    }
  }
  close $file

  set ::clock_tree_built 1
  set ::views_without_drivers 1
  cd $views
  read_sdc [need constraints/$mode.sdc]
  cd $work
  unset_timing_derate

  # as for the model, scan_mode is left free and the mux branches that the mode closes are stopped by clock sense
  unset_case_analysis [get_ports scan_mode]
  if {$mode eq "shift"} {
    set closed {eth_branch clk_eth otn_branch clk_otn}
  } else {
    set closed [expr {$mode eq "eth" ? {otn_branch clk_otn} : {eth_branch clk_eth}}]
  }
  foreach {branch clock} $closed {
    set gate [get_cells -filter "ref_name =~ ICGx*" *core_clock_mux*${branch}*]
    set_sense -type clock -stop_propagation -clocks [get_clocks $clock] [get_pins -of_objects $gate -filter "direction == output"]
  }

  set report_file [open $work/block_$session.rpt w]
  set figures [open $work/block_$session.txt w]

  # sharp edges at every pin, as the model was written, and the top's load on each output
  foreach {port clock direction} $timed_ports($mode) {
    if {$direction eq "output"} {
      if {![dict exists $top_figures $port rise clock_to_output]} {
        error "readback: the top's figures have no load for $port"
      }
      set_load [dict get $top_figures $port rise clock_to_output] [get_ports $port]
    }
  }
  block_figures _sharp

  # the edges that the top gives the data and clock pins
  foreach {port clock direction} $timed_ports($mode) {
    foreach edge {rise fall} {
      foreach {pin kind} [list $clock clock_slew $port setup $port hold] {
        if {$direction eq "output" && $pin eq $port} continue
        if {![dict exists $top_figures $pin $edge $kind]} {
          error "readback: the top's figures have no $edge $kind for $pin"
        }
      }
      set_input_transition -$edge [dict get $top_figures $clock $edge clock_slew] [get_ports $clock]
      if {$direction eq "input"} {
        set_input_transition -$edge -max [dict get $top_figures $port $edge setup] [get_ports $port]
        set_input_transition -$edge -min [dict get $top_figures $port $edge hold] [get_ports $port]
      }
    }
  }
  block_figures ""
  close $figures
  close $report_file
  exit
}

# model against block
# The model's checks are single values, and its clock-to-output follows the load through the output cell's own table
# but not the clock's edge. It must agree with the block's figure for sharp edges within the tighter tolerance, and
# with the one for the top's edges within the wider.
if {$step eq "compare"} {
  set tolerance $::env(READBACK_TOLERANCE)
  set sharp_tolerance $::env(READBACK_SHARP_TOLERANCE)
  foreach side {top block} {
    set $side {}
    set file [open [need $work/${side}_$session.txt]]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] >= 4} {
        lassign $line port kind value edge
        dict set $side [list $port $kind $edge] $value
      }
    }
    close $file
  }
  set table [open $work/compare_$session.txt w]
  set misses 0
  foreach {port clock direction} $timed_ports($mode) {
    set kinds [expr {$direction eq "input" ? {setup hold} : {clock_to_output}}]
    foreach kind $kinds {
      foreach edge {rise fall} {
        set figures {}
        foreach {side name} [list top $kind block $kind block ${kind}_sharp] {
          if {![dict exists [set $side] [list $port $name $edge]]} {
            error "readback: no $side figure $name for $port $edge"
          }
          lappend figures [dict get [set $side] [list $port $name $edge]]
        }
        lassign $figures model own sharp
        set difference [expr {$model - $own}]
        set sharp_difference [expr {$model - $sharp}]
        set verdict ok
        if {abs($difference) > $tolerance || abs($sharp_difference) > $sharp_tolerance} {
          set verdict FAIL
          incr misses
        }
        set earliest ""
        if {$kind eq "clock_to_output"} {
          set earliest [format %.1f [dict get $block [list $port clock_to_output_min $edge]]]
        }
        puts $table [format "%-5s %-2s %-16s %-15s %-4s %8.1f %8.1f %6.1f %8.1f %6.1f %-4s %s" \
          $mode $corner $port $kind $edge $model $own $difference $sharp $sharp_difference $verdict $earliest]
      }
    }
  }
  close $table
  puts "readback: $session, $misses arcs outside the tolerance"
  exit
}
