# shared steps of the ECOs that route a level again from its guides

# A guide of a new route that enters a partition's interior on a layer that
# its abstract obstructs would send the detailed router into the block, so
# the stage stops on it. Pins lie at the edge, hence the margin.
proc eco_check_guides {block nets} {
  set edge [expr {5 * [$block getDbUnitsPerMicron]}]
  set inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [lsearch -exact $layers [$layer getName]] < 0} {
        lappend layers [$layer getName]
      }
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] + $edge}]
    set y1 [expr {[$box yMin] + $edge}]
    set x2 [expr {[$box xMax] - $edge}]
    set y2 [expr {[$box yMax] - $edge}]
    foreach net $nets {
      foreach guide [$net getGuides] {
        set rect [$guide getBox]
        if {[lsearch -exact $layers [[$guide getLayer] getName]] >= 0
            && [$rect xMax] > $x1 && [$rect xMin] < $x2
            && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
          incr inside
          puts "  [$net getName] [[$guide getLayer] getName] inside [$inst getName]"
        }
      }
    }
  }
  if {$inside > 0} {
    utl::error FLW 975 "$inside guides of the rerouted nets lie inside a partition on its own layers"
  }
  utl::info FLW 975 "no guide of the rerouted nets lies inside a partition on its own layers"
}

# With a routed net's wires in place, the detailed router in a new session
# routed each net again over its old wires (340,000 markers halfway through
# its first pass on the top), so ECO_REROUTE = all destroys every signal wire
# and keeps the guides.
proc eco_destroy_wires {block} {
  if {$::env(ECO_REROUTE) ne "all"} {
    return
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 976 "wires of all $destroyed routed signal nets destroyed, guides kept"
}

# The whole design is routed again by the three-dimensional router, which
# keeps runs over the partitions on the layers above them. Every net but the
# touched ones then gets its old guides back, so that the detailed router
# finds each kept wire inside its guides.
proc eco_route_keeping_guides {block nets report} {
  set kept {}
  foreach net [$block getNets] {
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides] > 0} {
      dict set kept [$net getName] $guides
    }
  }

  pin_access
  global_route -use_cugr -congestion_iterations 5 -allow_congestion -verbose \
    -congestion_report_file $report

  dict for {name guides} $kept {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
    }
  }
  utl::info FLW 974 "[dict size $kept] nets keep their guides"
}
