# scan chains
# The scan flops are ordered in rows of 5 um from south to north, alternately west and east, and cut into 16 chains
# of equal length, so that each QN reaches the next SI over a short wire.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 5.0]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set chains 16
set length [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach entry [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the port leaves its tie cell for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
}
puts "scan: [llength $flops] flops in $chains chains of up to $length"
