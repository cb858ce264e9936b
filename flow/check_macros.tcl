# every register file placed, fixed, mirrored or turned by 180 degrees at most, on the grid, inside the core and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name is oriented [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
if {![llength $boxes]} {
  lappend faults "no macro found"
}
foreach fault $faults {
  puts "macro: $fault"
}
if {[llength $faults]} {
  error "macros: [llength $faults] illegal placements"
}
