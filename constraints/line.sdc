# line_mode is eth or otn, set by the mode's own file; flow is the envelope of both that the build repairs to
array set line_period    {eth 941 otn 1000 flow 941}
array set line_port      {eth clk_eth otn clk_otn flow clk_eth}
array set other_port     {eth clk_otn otn clk_eth flow clk_otn}
array set west_input_max {eth 424 otn 550 flow 491}
array set east_output_max {eth 376 otn 400 flow 376}
set period $line_period($line_mode)

# source clocks
create_clock -name clk_eth -period 941 [get_ports clk_eth]
create_clock -name clk_otn -period 1000 [get_ports clk_otn]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

# core clock at the mux output
# The line select is modelled by the master of this clock. It stops the other line clock at the mux output, so every core
# register sees one clock, and the two line clocks stay physically exclusive there.
proc core_clock_mux_output {} {
  set walks {}
  foreach branch {eth_branch otn_branch scan_branch} {
    set gate [get_cells -filter "ref_name =~ ICGx*" *core_clock_mux*${branch}*]
    if {[llength $gate] != 1} {
      error "core clock mux: expected one clock gate in $branch, found [llength $gate]"
    }
    set pin [get_pins -of_objects $gate -filter "direction == output"]
    set cells {}
    for {set step 0} {$step < 16} {incr step} {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] != 1} break
      set cell [get_cells -of_objects $loads]
      if {[regexp {^(ICG|DFF|SDF|DLL|fakeregfile)} [get_property $cell ref_name]]} break
      lappend cells [get_full_name $cell]
      set pin [get_pins -of_objects $cell -filter "direction == output"]
    }
    lappend walks $cells
  }
  set walk [lindex $walks 0]
  set root ""
  foreach name $walk {
    if {$name in [lindex $walks 1] && $name in [lindex $walks 2]} {
      set root $name
      break
    }
  }
  if {$root eq ""} {
    error "core clock mux: the three branches meet in no gate"
  }

  # The branches meet in a NOR, so the core clock is taken at the inverter after it, where it has the sense of the
  # line clocks.
  if {[string match NOR* [get_property [get_cells $root] ref_name]]} {
    set root [lindex $walk [expr {[lsearch -exact $walk $root] + 1}]]
    if {$root eq "" || ![string match INV* [get_property [get_cells $root] ref_name]]} {
      error "core clock mux: no inverter after the NOR where the branches meet"
    }
  }
  return [get_pins -of_objects [get_cells $root] -filter "direction == output"]
}
create_generated_clock -name clk_core -source [get_ports $line_port($line_mode)] -master_clock $line_port($line_mode) \
  -divide_by 1 -combinational [core_clock_mux_output]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has only a typical view, so its own delays get twice the derate of the kit's cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
if {$line_mode eq "flow"} {
  # The build never times shift, so the scan clock is held low.
  set_case_analysis 0 [get_ports clk_scan]
} else {
  # test mode off in functional operation
  set_case_analysis 0 [get_ports scan_mode]
  # scan enable low in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # The scan clock reaches only the closed scan branches of the clock muxes, so it is held low here.
  set_case_analysis 0 [get_ports clk_scan]
}

# edge of the block
# The hand-off timing views are written without drivers, since write_timing_model would count them into every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_eth clk_otn clk_ring clk_scan}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_core_n rst_ring_n west_* ring_in_* scan_mode scan_en scan_in*}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# west and east ports
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max $west_input_max($line_mode) [get_ports west_*]
set_input_delay {*}$core_outside -min 0 [get_ports west_*]
set_output_delay {*}$core_outside -max $east_output_max($line_mode) [get_ports east_*]
set_output_delay {*}$core_outside -min 0 [get_ports east_*]

# The chain ports have no budget of their own in a line mode, so they get those of the data ports.
if {$line_mode ne "flow"} {
  set_input_delay {*}$core_outside -max $west_input_max($line_mode) [get_ports scan_in*]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$core_outside -max $east_output_max($line_mode) [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
}

# The build times the test controls and the chain ports at the mean clock arrival, so that their paths are repaired
# and no clock gate is held open. Counted from the clock's source instead, after the tree they arrived about 270 ps
# ahead of the registers, and hold repair added 5,300 buffers without closing them. The reset pins stay at the clock's
# source, since the maximum delays below bound them without clock latency. The modes that are signed off hold the
# controls by case analysis.
if {$line_mode eq "flow"} {
  set_input_delay {*}$core_outside 0 [get_ports {scan_mode scan_en scan_in*}]
  set_output_delay {*}$core_outside 0 [get_ports scan_out*]
  set_input_delay 0 -clock clk_core [get_ports rst_core_n]
  set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
  # The test controls are constant in every signed-off mode. In the ring domain they reach the ring flops' scan
  # enables, the ring mux and, through the reset override, the ring registers. Left in, the core-to-ring bound counted
  # the core clock's mean arrival into them and failed by 451 ps.
  set_false_path -from [get_ports {scan_mode scan_en}] -to [get_clocks clk_ring]
}

# ring ports, half the ring period
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# ring and core
# The ring-to-core and core-to-ring FIFOs cross on Gray pointers through two-stage synchronizers, and their words are read
# only after the pointer has crossed. The resets cross as levels through bit synchronizers. The bound of one core period
# keeps the bits of a pointer within one cycle of each other at the far side.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# line clock handshake
# The mux branch on the idle line clock exchanges its grant and acknowledge with the running side, and samples the mode
# select, through bit synchronizers only. The bound of one core period keeps the handshake within its eight-cycle wait.
set idle_line [get_clocks $other_port($line_mode)]
set running_line [get_clocks [list $line_port($line_mode) clk_core]]
set_max_delay $period -ignore_clock_latency -from $running_line -to $idle_line
set_max_delay $period -ignore_clock_latency -from $idle_line -to $running_line
set_false_path -hold -from $running_line -to $idle_line
set_false_path -hold -from $idle_line -to $running_line

# resets
# rst_core_n is asynchronous at the pin and enters one synchronizer in each domain it reaches, bounded to one core period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n is asynchronous at the pin and enters the ring synchronizer, bounded to half the ring period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
