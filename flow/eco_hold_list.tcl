# One mode at the fast corner in a session of its own: with both corners loaded the generated core clock would mix
# their latencies.
source $::env(STONECROP_ROOT)/flow/eco_session.tcl
set mode $::env(ECO_MODE)
foreach library [eco_libraries fast] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $spef
set ::clock_tree_built 1
cd $::env(STONECROP_ROOT)
read_sdc constraints/$mode.sdc
read_spef $spef

# cells that a slower flavour could delay on each path short of the margin
set margin $::env(ECO_HOLD_MARGIN)
set report [open $::env(REPORTS_DIR)/5_4_eco_hold_$mode.rpt w]
puts $report [eco_figures "$mode fast before"]
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
  set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set db_pin [sta::sta_to_db_pin $pin]
    # the capturing flop's own pin ends the path and is not a candidate
    if {$db_pin eq $endpoint} continue
    set inst [$db_pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match clk* [$inst getName]] || [regexp {^(ICG|DHL|DLL)} $master]} continue
    if {![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
    lappend names [$inst getName]
  }
  set names [lsort -unique $names]
  puts $report [format "%s hold %.1f ps at %s: %s" $mode [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [expr {[llength $names] ? [join $names { }] : "no cell to slow"}]]
  foreach name $names {
    dict set candidates $name 1
  }
}
close $report

# hold slack at every pin of each flop that is not yet SLVT, which bounds the setup swaps of flops
set file [open $::env(RESULTS_DIR)/5_4_eco_hold_$mode.flops w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF).*_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} continue
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  puts $file [list [$inst getName] $worst]
}
close $file

set file [open $::env(RESULTS_DIR)/5_4_eco_hold_$mode.cells w]
puts -nonewline $file [join [dict keys $candidates] \n]
close $file
