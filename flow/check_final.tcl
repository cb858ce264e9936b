# usage: openroad -exit -no_init flow/check_final.tcl, with FINAL_ODB and FINAL_SPEF naming the routed database and
# its parasitics (FINAL_SPEF may be empty before routing), and MODE eth or otn
# Holds the routed block to the clock tree and Vt targets of the specification at SS: core clock insertion of at most
# 350 ps from the mode's line clock pin, skew of at most 80 ps over the core registers and register file clock pins,
# and SLVT cells at most 32% of the cells.

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $library_dir/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $library_dir/fakeregfile_128x64.lib
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# Vt share
# Fill, tap and decap cells carry no logic and are left out of the count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fault "no cells in $::env(FINAL_ODB)"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt: %d of %d cells, %.1f%%" $slvt $cells $share]
  if {$share > 32.0} {
    fault [format "SLVT share %.1f%% is over 32%%" $share]
  }
}

# core clock
# The latency report covers every clock pin of the core clock, register files included, and counts from the line
# clock pin of the mode.
# A database without extracted parasitics, such as the clock tree step's, is timed on placement estimates.
set ::clock_tree_built 1
if {[info exists ::env(FINAL_SPEF)] && $::env(FINAL_SPEF) ne ""} {
  read_spef $::env(FINAL_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "note: no parasitics given, so wires are estimated from placement"
}
foreach mode [list $::env(MODE)] {
  read_sdc constraints/$mode.sdc
  set report [sta::redirect_string_begin; report_clock_latency -clock clk_core; sta::redirect_string_end]
  set latency {}
  set skew {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
      lappend latency $high
    } elseif {[regexp {^\s*([-0-9.]+)\s+skew\s*$} $line -> value]} {
      lappend skew $value
    }
  }
  if {[llength $latency] == 0 || [llength $skew] == 0} {
    fault "$mode: no latency or skew in the clock latency report"
    puts $report
    continue
  }
  set insertion [tcl::mathfunc::max {*}$latency]
  set worst_skew [tcl::mathfunc::max {*}$skew]
  puts [format "%s: core clock insertion %.1f ps, skew %.1f ps" $mode $insertion $worst_skew]
  if {$insertion > 350.0} {
    fault [format "%s: core clock insertion %.1f ps is over 350 ps" $mode $insertion]
  }
  if {$worst_skew > 80.0} {
    fault [format "%s: core clock skew %.1f ps is over 80 ps" $mode $worst_skew]
  }
}

if {[llength $faults] > 0} {
  puts "final check: [llength $faults] faults"
  exit 1
}
puts "final check: clean"
