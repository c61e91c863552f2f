# Wires held fixed while the detailed router routes other nets.

# A net that the detailed router must not route is held as special, with
# the shapes of its wire as special wires: the router reads a special net's
# special wires as fixed shapes and its ordinary wire not at all, and with
# the ordinary wire alone it routed revision B's report nets across the held
# wires (44 shorts at LVS, runs/rsm_top_revb5.rst). Segments keep their
# rectangles, patches included, with a shape type other than NONE, which the
# router would extend by half a width at each end; vias keep their via and
# origin. The net's ordinary wire is destroyed. Returns the number of shapes.
proc eco_hold_as_special_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 1047 "held net [$net getName] has no wire"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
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
        set box [$via getBBox]
        if {[$box xMin] + $x != [$shape xMin] || [$box yMin] + $y != [$shape yMin]
            || [$box xMax] + $x != [$shape xMax] || [$box yMax] + $y != [$shape yMax]} {
          utl::error FLW 1048 "[$net getName]: via [$via getName] at $x $y does not cover its shape"
        }
        odb::dbSBox_create $swire $via $x $y IOWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] IOWIRE
      }
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 1049 "held net [$net getName] has a wire without shapes"
  }
  odb::dbWire_destroy $wire
  return $count
}
