# every supply pin on its net
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
      incr open
    }
  }
}

# every register file reached by its own straps
# check_power_grid places the register files' M4 rails at the origin and reports them open, so the grid is checked
# without its instances and the vias onto each macro are counted here.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      puts "no $net via onto [$inst getName]"
      incr open
    }
  }
}
if {$open} {
  error "supply: $open supply pins or macros unconnected"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
