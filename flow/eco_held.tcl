# In this build the router builds its whole routing grid around every wired net, and on this block its first
# iteration passed 24 GB with or without global routes on those nets. Every net that keeps its wire is therefore
# handed to it as a special net: its wire, vias and patches copied as special shapes that end where the metal ends.
# The copies go again after the route, and the nets are regular once more with their own wires untouched. The
# patches are read from a DEF of the block, since the wire path iterator leaves them out.
proc def_patches {file_name} {
  set patches {}
  set file [open $file_name]
  set in_nets 0
  set name ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> found]} {
      set name $found
    }
    if {[regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: \d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
           -> layer x y left bottom right top]} {
      dict lappend patches $name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    }
  }
  close $file
  return $patches
}

proc hold_net {net patches} {
  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
  }
  $net clearGuides
  $net setSpecial
}

# Every net that keeps its wire is handed to the router as a special net; returns the held nets.
proc hold_routed_nets {def_file} {
  set patches [def_patches $def_file]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    hold_net $net [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
    lappend held $net
  }
  return $held
}

# The special copies go again and the held nets are regular once more; returns how many lost their wire.
proc release_held_nets {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  set lost 0
  foreach net $held {
    if {[$net getWire] eq "NULL"} {
      incr lost
    }
  }
  return $lost
}
