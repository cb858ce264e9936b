# shared steps of the routed ECO sessions
source $::env(SCRIPTS_DIR)/util.tcl

source $::env(STONECROP_ROOT)/flow/gate_liberty.tcl

# libraries of one corner, with the clock gates' condition taken out of the sequential ones
proc eco_libraries {corner} {
  return [lmap library $::env([string toupper $corner]_LIB_FILES) {
    gate_condition_free $library $::env(OBJECTS_DIR)/eco_liberty
  }]
}

# libraries of both corners and the routed database
proc eco_load {odb} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library [eco_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# ASAP7 has one set of extraction rules, so both corners read the same parasitics. Nets that an earlier session
# added have no detailed route yet and get no parasitics of their own.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef $spef
}

proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The constraints set the output loads, which the timer takes only from the next reading of the parasitics, so
# these are read again.
proc eco_constraints {sdc spef} {
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(STONECROP_ROOT)
  read_sdc $sdc
  cd $here
  eco_read_spef $spef
}

proc eco_figures {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set line [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), slew %d, capacitance %d" \
    $label [sta::time_sta_ui $setup] [sta::endpoint_violation_count max] [sta::time_sta_ui $hold] \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts "eco $line"
  return $line
}

# master, place and pin nets of every instance, to find afterwards the nets that the edits touched
proc eco_snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# A threshold swap keeps the footprint and the pins, so a cell that changed only its flavour keeps its wires.
proc eco_footprint {entry} {
  lset entry 0 [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $entry 0] ""]
  return $entry
}

proc eco_touched_nets {before} {
  set after [eco_snapshot]
  set nets {}
  dict for {name entry} $after {
    if {[dict exists $before $name] && [eco_footprint [dict get $before $name]] eq [eco_footprint $entry]} continue
    # the same cell in the same place touches only the nets of the pins that changed net
    if {[dict exists $before $name] && [lrange [eco_footprint [dict get $before $name]] 0 2] eq \
          [lrange [eco_footprint $entry] 0 2]} {
      set old_pins [lindex [dict get $before $name] 3]
      set new_pins [lindex $entry 3]
      foreach {pin net} $new_pins {
        if {[dict exists $old_pins $pin] && [dict get $old_pins $pin] eq $net} continue
        dict set nets $net 1
        if {[dict exists $old_pins $pin]} {
          dict set nets [dict get $old_pins $pin] 1
        }
      }
      foreach {pin net} $old_pins {
        if {![dict exists $new_pins $pin]} {
          dict set nets $net 1
        }
      }
      continue
    }
    foreach {pin net} [lindex $entry 3] {
      dict set nets $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set nets $net 1
      }
    }
  }
  dict for {name entry} $before {
    if {[dict exists $after $name]} continue
    foreach {pin net} [lindex $entry 3] {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

# Cells that kept their master are locked, so that the legalizer moves only new and resized cells and those named
# in free.
proc eco_legalize {before {free {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || $name in $free} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_write_names {names file_name} {
  set file [open $file_name w]
  puts $file [join [lsort $names] \n]
  close $file
  puts "eco: [llength $names] names written to $file_name"
}

# After GRT-0183 the router's state fails every later route in the session (GRT-0172), so the repaired block is
# written and routed afresh in a session of its own, whose exit status becomes this one's.
proc eco_reroute_handoff {report label message before round} {
  puts $report "${label}incremental global route stopped: $message"
  puts $report "${label}cells added: [llength [eco_new_instances $before]]"
  close $report
  write_db $::env(RESULTS_DIR)/5_1_setup_repaired.odb
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec env SETUP_REROUTE_ROUND=$round $openroad -threads $::env(NUM_CORES) -no_init -exit \
    $::env(STONECROP_ROOT)/flow/setup_grt_reroute.tcl >@ stdout 2>@ stderr
  exit
}

proc eco_new_instances {before} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# cells that the threshold swaps may take to SLVT before its share of the cells passes limit_pct
proc eco_slvt_room {limit_pct} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {int($cells * $limit_pct / 100.0) - $slvt}]
}

# Flops, latches, clock gates and the clock tree keep their flavour in the setup swaps.
proc eco_swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || [string match clk* [$inst getName]]} {
    return 0
  }
  return [regexp {_ASAP7_75t_(L|R|SL)$} $master]
}

# the same cell in another flavour: SL, L or R
proc eco_flavour {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> function]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${function}_ASAP7_75t_$flavour]
}

# threshold swaps
# A routed block gains most from threshold swaps, which keep every footprint and wire. Cells on the paths that miss
# the margin move to SLVT, worst paths first, while room (a variable of the caller, counted down) lasts. Flops move
# only if named in flops (a dict). Each pass takes the worst path to every such endpoint as it stands after the
# previous one. Returns the cells swapped.
proc eco_swap_setup {report margin room_name {flops {}}} {
  upvar $room_name room
  set swapped {}
  for {set pass 1} {$pass <= 5 && $room > 0} {incr pass} {
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin -sort_by_slack] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {!([eco_swappable $inst] || [dict exists $flops [$inst getName]])} continue
        if {[string match *_SL [[$inst getMaster] getName]]} continue
        set faster [eco_flavour $inst SL]
        if {$faster eq "NULL" || $room <= 0} continue
        $inst swapMaster $faster
        lappend swapped [$inst getName]
        incr count
        incr room -1
      }
    }
    puts $report "threshold swaps, pass $pass: $count cells to SLVT"
    puts $report [eco_figures "after threshold swap pass $pass"]
    if {$count == 0} break
  }
  return $swapped
}
