# scan chains
# The scan flops are ordered in rows of 5 um from south to north, alternately west and east, and cut into 16 chains
# of equal length, so that each QN reaches the next SI over a short wire. The ring flops follow all core flops. The
# ring tree is much shorter than the core tree, so a chain may pass from core to ring, where hold in shift is safe,
# but never back.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 5.0]
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 4} {incr step} {
    if {[$net getName] eq "clk_ring_root"} {
      return ring
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return core
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return core
}
set domains {core {} ring {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  dict lappend domains [clock_domain $inst] [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops {}
foreach domain {core ring} {
  set members [lsort -integer -index 1 [dict get $domains $domain]]
  lappend flops {*}[lsort -integer -index 0 $members]
}
puts "scan: [llength [dict get $domains core]] core and [llength [dict get $domains ring]] ring flops"
set chains 16
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set length [expr {[llength $flops] / $chains}]
set longer [expr {[llength $flops] % $chains}]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  # port buffer ahead of the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$buffer findITerm Y] connect $previous
  set count [expr {$length + ($chain < $longer)}]
  set members [lrange $flops $first [expr {$first + $count - 1}]]
  incr first $count

  # A chain that ends on a synchronizer's first stage would let scan_out sample a metastable flop in capture, so such
  # a flop trades places with the nearest earlier one that is not.
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp {\.chain\\?\[0\\?\]} [[lindex $members $index 2] getName]]} break
  }
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set final [lindex $members $last]
    lset members $last [lindex $members $index]
    lset members $index $final
  }

  foreach entry $members {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the port leaves its tie cell for a buffer after the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
}
puts "scan: [llength $flops] flops in $chains chains of $length or [expr {$length + 1}]"
