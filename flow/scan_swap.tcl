# scan flops
# Every flop becomes the scan flop of its size and Vt, with SE on scan_en. The select registers of the core clock mux,
# which run on the raw line clocks, stay plain flops, off the chains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set line_clocks [list [[$block findBTerm clk_eth] getNet] [[$block findBTerm clk_otn] getNet]]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  if {[[$inst findITerm CLK] getNet] in $line_clocks} continue
  set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "scan: no SDFHx${size}_ASAP7_75t_$vt"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped"
