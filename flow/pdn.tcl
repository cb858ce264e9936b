# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set middle [expr {[ord::dbu_to_microns [$core dx]] / 2}]

# core mesh
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# supply pins
# The M7 straps are the block's supply pins, and the chip's M8 straps feed them only where they cross, at y 25, 75
# and 125 um, so the 34 um band above the last crossing hangs on the vertical metal. The straps are the widest M7 of
# the kit and stand every 5 um rather than 20, which quarters the current on each strap and crossing at little cost,
# because M7 carries almost no signal wiring. A VSS-VDD pair sits on the middle of the core, so that the east and
# west edges lie equally far from the last strap.
set strap_pitch 5.0
set pair_offset [expr {fmod($middle - 0.544, $strap_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset $pair_offset

# bank gaps
# Cells in a gap between the banks of two lanes share the grid with the macros on both sides. Each such gap gets M5
# and M7 pairs at half the mesh pitch, since at 5.4 um alone a gap's edge can reach M5 only along the rails when the
# next pair falls under a macro's halo.
set halo 1.08
set gaps {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {\[([0-3])\\?\]} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    lappend macros [list [$box yMin] [$box xMin] [$box xMax] $lane]
  }
}
set previous {}
foreach macro [lsort -integer -index 0 [lsort -integer -index 1 $macros]] {
  lassign $macro y low high lane
  if {$previous ne ""} {
    lassign $previous previous_y previous_low previous_high previous_lane
    set from [expr {[ord::dbu_to_microns $previous_high] + $halo - $left}]
    set to [expr {[ord::dbu_to_microns $low] - $halo - $left}]
    if {$y == $previous_y && $lane != $previous_lane && $to > $from} {
      lappend gaps [list $from $to]
    }
  }
  set previous $macro
}

proc add_gap_pairs {layer width spacing pitch phase gaps} {
  foreach gap [lsort -unique $gaps] {
    lassign $gap from to
    set first [expr {int(ceil(($from - $phase) / $pitch))}]
    set last [expr {int(floor(($to - $phase - 2 * $width - $spacing) / $pitch))}]
    if {$last >= $first} {
      add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$phase + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]
    }
  }
}
add_gap_pairs M5 0.12 0.072 5.4 [expr {0.3 + 2.7}] $gaps
add_gap_pairs M7 0.544 0.544 $strap_pitch [expr {$pair_offset + $strap_pitch / 2}] $gaps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via array here breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files
# M5 straps over each macro reach its M4 supply rails and join the M6 mesh above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY MX R180} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
