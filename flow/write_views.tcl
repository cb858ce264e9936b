set view $::env(VIEW)
if {$view ni {lef verilog verilog_supplies spef lib}} {
  error "views: no view $view"
}
set output $::env(VIEW_OUT)
if {![file exists $::env(VIEW_ODB)]} {
  error "views: no database $::env(VIEW_ODB)"
}

# timing views read the kit's cells of their own corner first, the sequential ones without the clock gates' condition
source [file dirname [file normalize [info script]]]/gate_liberty.tcl
if {$view eq "lib"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  if {$corner ni {SS TT FF} || $mode ni {eth otn shift}} {
    error "views: no timing view for mode $mode at corner $corner"
  }
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
      read_liberty [gate_condition_free [glob $library_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}.lib*] \
        [file dirname $output]/kit_liberty]
    }
  }
  # the register file has a typical view only, which stands for every corner
  read_liberty $library_dir/fakeregfile_128x64.lib
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
}

# netlists
# The logical netlist leaves out the cells that carry no signal (fill, taps, decap). The power-aware one keeps every
# cell and its supply pins, as layout versus schematic at the chip top needs them.
if {$view eq "verilog"} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $output
}
if {$view eq "verilog_supplies"} {
  write_verilog -include_pwr_gnd $output
}

# parasitics
# Extraction needs the detailed routes, so a database with any unrouted signal net stops here.
if {$view eq "spef"} {
  set unrouted 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } else {
      incr routed
    }
  }
  puts "views: $routed signal nets routed, $unrouted not"
  if {$unrouted > 0} {
    error "views: $unrouted signal nets have no detailed route, so nothing is extracted"
  }

  # ASAP7 has one set of extraction rules, so every corner reads the same parasitics.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  foreach file $output {
    write_spef $file
  }
}

# timing model of one mode at one corner
if {$view eq "lib"} {
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "note: no parasitics given, so wires are estimated from placement"
  }

  # write_timing_model counts a port's driving cell into every arc, so the constraints are read without drivers.
  set ::clock_tree_built 1
  set ::views_without_drivers 1
  read_sdc constraints/$mode.sdc
  set written $output.sdc
  write_sdc -no_timestamp $written
  set file [open $written]
  set drivers [regexp -all -line {^set_driving_cell} [read $file]]
  close $file
  if {$drivers > 0} {
    error "views: the constraints still set $drivers driving cells"
  }

  # ports that the model must time, by the clock at their pin, each bit of a bus on its own
  if {$mode eq "shift"} {
    set timed_ports {scan_in* clk_scan input scan_out* clk_scan output}
  } else {
    set line_clock [expr {$mode eq "eth" ? "clk_eth" : "clk_otn"}]
    set timed_ports [list west_* $line_clock input east_* $line_clock output ring_in_* clk_ring input ring_out_* clk_ring output]
  }
  # An input bit that drives nothing in the block has no arc, and is listed instead.
  set wanted {}
  set unloaded {}
  foreach {pattern clock direction} $timed_ports {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$direction eq "input"} {
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
          lappend unloaded $name
          continue
        }
        dict set wanted "$name $clock setup_rising" 1
        dict set wanted "$name $clock hold_rising" 1
      } else {
        dict set wanted "$name $clock rising_edge" 1
      }
    }
  }

  # scan_mode is held in every mode, and a clock gate whose enable it holds at 1 passes no rising edge in OpenSTA, so
  # the registers behind it would have no arcs. The mux branches that the mode closes are stopped by clock sense
  # instead, and scan_mode is left free.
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
  report_checks -from [get_ports [lindex $timed_ports 0]] -format end
  report_checks -to [get_ports [lindex $timed_ports 3]] -format end

  # The core clock is generated at the mux output, inside the block, so write_timing_model would time no port against
  # it. It is removed, and the line clock reaches the core registers through its open branch. OpenSTA keeps a stale
  # reference to the port budgets counted from it, so nothing is timed after the model.
  if {$mode ne "shift"} {
    delete_generated_clock [get_clocks clk_core]
  }
  write_timing_model -library_name stonecrop_fts_${mode}_${corner} -cell_name stonecrop_fts $output

  # arcs of the written model
  set file [open $output]
  set pin ""
  set clock ""
  set arcs {}
  foreach line [split [read $file] "\n"] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
    }
    regexp {related_pin : "(\w+)"} $line -> clock
    if {[regexp {timing_type : (\w+)} $line -> type]} {
      dict set arcs "$pin $clock $type" 1
    }
  }
  close $file
  set missing {}
  foreach arc [dict keys $wanted] {
    if {![dict exists $arcs $arc]} {
      lappend missing $arc
    }
  }
  puts "views: [dict size $arcs] kinds of arc on the model's pins, [dict size $wanted] checked"
  puts "views: [llength $unloaded] input bits drive nothing in the block: [join $unloaded {, }]"
  if {[llength $missing] > 0} {
    error "views: the model lacks [llength $missing] arcs: [join [lrange $missing 0 9] {, }]"
  }
}
