set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set site 0.054
set row 0.270

# banks
# The banks stand in the west quarter of the width, just east of the write side, so that the release pipeline, the
# contexts, the PTP lanes and the line follow them in data-flow order. Banks 0 and 1 stand against the north edge and
# banks 2 and 3 against the south edge. The two banks of a row are two halos apart, so no cell row lies between them.
# In each bank the payload macro faces the metadata macro across a shared channel. The south banks are mirrored
# about the x axis as well, so that in every bank the read data pins lie at the end of the channel that opens onto
# the band between the rows.
set channel 14.0
set halo 1.08
set bank_gap [expr {2 * $halo}]
set macro_width 8.36
set macro_height 33.6
set bank_width [expr {2 * $macro_width + $channel}]
set mouth 6.0
set first_bank 39.42

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  error "floorplan: expected 8 fakeregfile_128x64 macros, found [llength $macros]"
}

set bank_lefts [list $first_bank [expr {$first_bank + $bank_width + $bank_gap}]]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {\[([0-3])\\?\]} $name -> lane] || ![regexp {(payload|metadata)} $name -> role]} {
    error "floorplan: no lane or role in $name"
  }
  set bank_left [lindex $bank_lefts [expr {$lane % 2}]]
  if {$lane < 2} {
    set y [expr {$bottom + floor(($height - $macro_height) / $row) * $row}]
    set orientations {MY R0}
  } else {
    set y $bottom
    set orientations {R180 MX}
  }
  if {$role eq "payload"} {
    set x $bank_left
    set orientation [lindex $orientations 0]
  } else {
    set x [expr {$bank_left + $macro_width + $channel}]
    set orientation [lindex $orientations 1]
  }
  set x [expr {$left + round($x / $site) * $site}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# channel keep-outs
# Each channel and its mouth are soft blockages, so that only buffers sit among the macro pins and the mouth stays open
# for the wires.
foreach bank_left $bank_lefts {
  set x1 [ord::microns_to_dbu [expr {$left + $bank_left + $macro_width}]]
  set x2 [ord::microns_to_dbu [expr {$left + $bank_left + $macro_width + $channel}]]
  set north_low [ord::microns_to_dbu [expr {$bottom + $height - $macro_height - $mouth}]]
  set south_high [ord::microns_to_dbu [expr {$bottom + $macro_height + $mouth}]]
  [odb::dbBlockage_create $block $x1 $north_low $x2 [$core yMax]] setSoft
  [odb::dbBlockage_create $block $x1 [$core yMin] $x2 $south_high] setSoft
}

source [file join [file dirname [info script]] scan_swap.tcl]
