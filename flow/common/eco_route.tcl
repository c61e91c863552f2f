# shared steps of the ECOs that route a level again from its guides

# Only the new and changed cells are legalised. Every other placed cell is
# locked for the detailed placer and released after it.
proc eco_legalize {block touched} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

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

# Detailed routing of the nets that lost their wires, in the ECO's own
# session, around every other net's wires, which stay. In a session of its
# own from the written database, the router routed every net again on top of
# the kept wires (346,635 markers halfway through its first pass on the top,
# runs/rsm_top_eco1.rst); in the session that destroyed the wires, it routes
# the nets without wires around the others, and the nets whose wires it
# changed all the same are counted. The result must have a wire on every
# net and no marker.
# a wire's entries and points, which a new route all but always changes
proc eco_wire_signature {wire} {
  return [list [$wire length] [$wire count]]
}
# Further arguments go to detailed_route.
proc eco_route_in_session {nets drc args} {
  # the level's own iteration limit, else the router's default of 64
  set iterations 64
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
    set iterations $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # every other routed net's wire, to count those that the router changed
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set kept [$net getName] [eco_wire_signature [$net getWire]]
    }
  }
  file delete $drc
  detailed_route -output_drc $drc -droute_end_iter $iterations -verbose 1 {*}$args
  set changed 0
  dict for {name signature} $kept {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire eq "NULL" || [eco_wire_signature $wire] ne $signature} {
      incr changed
    }
  }
  utl::info FLW 1026 "$changed of the [dict size $kept] nets that kept their wires were changed by the router"
  set unrouted {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 1019 "[llength $unrouted] nets have no wire after detailed routing: $unrouted"
  }
  if {![file exists $drc]} {
    utl::error FLW 1020 "the detailed router wrote no marker report"
  }
  set channel [open $drc]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if {$markers > 0} {
    utl::error FLW 1021 "$markers router markers after the ECO's detailed routing ($drc)"
  }
  utl::info FLW 1022 "detailed routing of [llength $nets] nets ends with no marker"
}
