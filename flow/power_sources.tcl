# usage: openroad -exit -no_init flow/power_sources.tcl, with SOURCES_ODB naming a database with the power grid
# Prints the [power] sources of signoff/stonecrop_fts.toml: a point on each M7 supply strap every 50 um, where the
# chip's M8 straps are taken to cross it, starting 25 um from the die's south edge.
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu 50.0]

puts "# power sources, written by flow/power_sources.tcl"
puts "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$box yMax]} {incr y $pitch} {
        if {$y <= [$box yMin]} continue
        lappend points [format {["M7", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  if {[llength $points] == 0} {
    error "power sources: no M7 strap on $name"
  }
  puts "sources.$name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
