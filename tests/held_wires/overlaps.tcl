# Test of revision B's held-wire routing (make check-held-wires), last
# session: no shape of a routed net's wire (the nets listed in NETS) overlaps
# a shape of another net's wire or a power net's special wire on the same
# layer in DESIGN_ODB. Vias count with their boxes on each layer; power vias
# are not read. Any overlap, or a listed net without a wire, fails.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# a wire's shapes as {layer x1 y1 x2 y2}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set channel [open $::env(NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set routed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 1052 "listed net $name has no wire in $::env(DESIGN_ODB)"
  }
  dict set routed $name [wire_shapes [$net getWire]]
}

set overlaps 0
set compared 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed $name]} {
    continue
  }
  set others {}
  if {[$net getWire] ne "NULL"} {
    set others [wire_shapes [$net getWire]]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  incr compared [llength $others]
  dict for {mine shapes} $routed {
    foreach a $shapes {
      lassign $a layer ax1 ay1 ax2 ay2
      foreach b $others {
        lassign $b other bx1 by1 bx2 by2
        if {$layer eq $other && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
          incr overlaps
          if {$overlaps <= 10} {
            puts "overlap: $mine $a with $name $b"
          }
        }
      }
    }
  }
}
if {$compared == 0} {
  utl::error FLW 1053 "no other net's shape to compare in $::env(DESIGN_ODB)"
}
puts "OVERLAPS $overlaps of [dict size $routed] routed nets with $compared other shapes"
if {$overlaps > 0} {
  utl::error FLW 1054 "$overlaps overlaps of the routed nets with other nets' shapes"
}
