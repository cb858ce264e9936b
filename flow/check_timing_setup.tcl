# The build stops on an unconstrained endpoint, an unclocked register or a port without a delay.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops \
  -generated_clocks
set findings [sta::redirect_string_end]
puts -nonewline $findings

# The enables of the scan branches have a clock only in shift, which the build does not time.
set open {}
foreach line [split $findings "\n"] {
  if {[string match "  *" $line] && ![string match "*scan_branch.gate/ENA" $line]} {
    lappend open [string trim $line]
  }
}
if {[llength $open]} {
  error "constraints: check_setup is not clean ([llength $open] items)"
}
