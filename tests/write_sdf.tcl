# openroad -no_init -exit tests/write_sdf.tcl, with ODB, CORNER (SS or FF), SDF_OUT and optionally SPEF,
# NETLIST_OUT, CORE_CLOCK_DEFINE, ARGS_OUT and CLOCK_NETWORK in the environment
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}

# libraries of the corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
      error "no $group $vt library at $corner"
    }
    # the kit has two FF views of the RVT simple cells, and the oldest is the one its flow reads
    read_liberty [lindex $found 0]
  }
}
read_liberty $library_dir/fakeregfile_128x64.lib

# design and parasitics
read_db $::env(ODB)
read_sdc constraints/eth.sdc
set ideal [expr {[info exists ::env(CLOCK_NETWORK)] && $::env(CLOCK_NETWORK) eq "ideal"}]
if {$ideal} {
  set_clock_transition 40 [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics from $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# core clock mux output, the gate where the three branches meet
set mux_pin [core_clock_mux_output]
set mux_name [get_full_name $mux_pin]
set mux_net [get_nets -of_objects $mux_pin]
puts "core clock mux output $mux_name ([get_property [get_cells -of_objects $mux_pin] ref_name]),\
  net [get_full_name $mux_net], [llength [get_pins -of_objects $mux_net -filter {direction == input}]] loads"
# A database without a clock tree has one gate driving every register of a domain, which gives tens of
# nanoseconds at the root and as much slew. With CLOCK_NETWORK=ideal the clocks stay ideal with a 40 ps transition,
# the clock network from the pins to the register clock pins is written with zero delay, and the data paths keep
# their estimates.
if {$ideal} {
  set drivers {}
  foreach port {clk_eth clk_otn clk_ring clk_scan} {
    lappend drivers [sta::find_pin $port] [get_nets $port]
  }
  set seen {}
  set arcs 0
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set loads [get_pins -of_objects $net -filter "direction == input"]
    sta::set_assigned_delay -net -from $driver -to $loads 0
    incr arcs [llength $loads]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|fakeregfile)} $master]} continue
      if {[regexp {^ICG} $master] && [get_property $load lib_pin_name] ne "CLK"} continue
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        sta::set_assigned_delay -cell -from $load -to $output 0
        incr arcs
        lappend drivers $output [get_nets -of_objects $output]
      }
    }
  }
  puts "clock network written ideal: [dict size $seen] nets, $arcs arcs at zero delay"
}

# the testbench drives and samples the line ports against the mean register clock arrival, as the port budgets do
set latency [mean_clock_arrival clk_core]
puts "mean clock arrival of clk_core: $latency ps"
if {[info exists ::env(ARGS_OUT)]} {
  set channel [open $::env(ARGS_OUT) w]
  puts $channel "+clock_latency=$latency"
  close $channel
}

report_clock_latency -clock clk_core
report_wns

# clock mux path from each line clock pin, stage by stage
# Delays are those of the graph, without derates, for the edge that follows a rising and a falling pin. The pulse
# widths at the mux output differ from half the period by the difference of the two totals.
foreach port {clk_eth clk_otn} branch {eth_branch otn_branch} {
  set gate [get_cells -filter "ref_name =~ ICGx*" *core_clock_mux*${branch}*]
  set pins [list [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    if {[llength $driver] == 0} break
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $input] != 1} {
      error "clock mux path: [get_full_name $driver] has [llength $input] inputs"
    }
    set pins [concat [list $input $driver] $pins]
  }
  set pins [linsert $pins 0 [sta::find_pin $port]]
  set pin [get_pins -of_objects $gate -filter "direction == output"]
  while {[get_full_name $pin] ne $mux_name} {
    lappend pins $pin
    set load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    lappend pins $load
    set pin [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
  }
  lappend pins $mux_pin

  puts "clock mux path from $port at $corner (ps)"
  puts [format "  %-64s %-6s %17s %17s %8s" stage sense "rise min:max" "fall min:max" "fall-rise"]
  array set total {rise,min 0 rise,max 0 fall,min 0 fall,max 0}
  set rising rise
  set falling fall
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set from [lindex $pins [expr {$index - 1}]]
    set to [lindex $pins $index]
    # A clock gate has more than one arc from its clock pin, some of them for one transition only, so the extremes
    # over the arcs that have the transition are taken.
    set edges [get_timing_edges -from $from -to $to]
    set senses [lsort -unique [lmap edge $edges {get_property $edge sense}]]
    if {[llength $senses] != 1} {
      error "clock mux path: [llength $edges] timing edges of senses $senses from [get_full_name $from]"
    }
    set sense [lindex $senses 0]
    if {$sense eq "negative_unate"} {
      lassign [list $falling $rising] rising falling
    }
    foreach side {min max} {
      foreach transition {rise fall} output [list $rising $falling] {
        set values {}
        foreach edge $edges {
          set value [get_property $edge delay_${side}_$output]
          if {$value > 0} {
            lappend values $value
          }
        }
        set delay($transition,$side) [tcl::mathfunc::$side {*}$values]
        set total($transition,$side) [expr {$total($transition,$side) + $delay($transition,$side)}]
      }
    }
    set difference [expr {($delay(fall,min) + $delay(fall,max) - $delay(rise,min) - $delay(rise,max)) / 2}]
    puts [format "  %-64s %-6s %8.2f:%-8.2f %8.2f:%-8.2f %8.2f" "[get_full_name $from] -> [get_full_name $to]" \
      [string map {positive_unate pos negative_unate neg} $sense] $delay(rise,min) $delay(rise,max) \
      $delay(fall,min) $delay(fall,max) $difference]
  }
  set difference [expr {($total(fall,min) + $total(fall,max) - $total(rise,min) - $total(rise,max)) / 2}]
  puts [format "  %-64s %-6s %8.2f:%-8.2f %8.2f:%-8.2f %8.2f" total "" $total(rise,min) $total(rise,max) \
    $total(fall,min) $total(fall,max) $difference]
}
report_worst_slack -min
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# Icarus splits SDF instance paths at every dot, escaped or not, so instances get plain names before anything is written
set block [ord::get_db_block]
set taken {}
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} continue
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  while {[dict exists $taken $plain]} {
    append plain _
  }
  dict set taken $plain 1
  $inst rename $plain
  incr renamed
}
puts "$renamed instances renamed to plain identifiers"

if {[info exists ::env(CORE_CLOCK_DEFINE)]} {
  set channel [open $::env(CORE_CLOCK_DEFINE) w]
  puts $channel "`define CORE_CLOCK dut.[get_name [get_cells -of_objects $mux_pin]].[get_property $mux_pin lib_pin_name]"
  close $channel
}
if {[info exists ::env(NETLIST_OUT)]} {
  write_verilog $::env(NETLIST_OUT)
}

# Icarus takes the typical value, here the mean of the derated early and late delays
write_sdf -divider . -include_typ -digits 4 $::env(SDF_OUT)
