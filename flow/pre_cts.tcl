# clock wire estimate
# The router keeps clock wires on M5 and above, so the tree is built for M5's resistance and not the platform's average.
set_wire_rc -clock -layer M5

# register file clocks
# The tree builder would give the register files a macro branch of their own, clocked well ahead of the flops around
# them. Their clock pins leave the nets for the build and join the nearest register leaf afterwards.
set ::register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::register_file_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $::register_file_clocks] != 16} {
  error "clock tree: expected 16 register file clock pins, found [llength $::register_file_clocks]"
}
