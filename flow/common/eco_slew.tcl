# Slew ECO on a routed final database, after the repair ECO's reroute and the
# threshold-voltage ECO. The repair ECO times the nets that it creates or
# changes on placement estimates and then routes every signal net again, and
# in the third whole run 36 pins came out over the 320 ps limit at SS on five
# nets that had been under it before the reroute: one net of a new repeater
# that reached the channel stage's scan-enable pins 100 um away (15 ps at the
# repeater, 0.40 ns at its loads at every corner, so the wire dominates), and
# four nets of SDFHx1 scan flops, over the limit at SS alone (the driver
# dominates). This stage reads the final database's extracted wires and
# mends each net with a pin within ECO_FINAL_SLEW_MARGIN percent of the limit
# at any corner:
# - where the driver's own output slew is under half of its worst load's,
#   the wire dominates, and a buffer halfway between the driver and the
#   middle of those loads takes them over (a repeater at the middle of a
#   wire quarters each part's product of resistance and capacitance);
# - otherwise the driver goes to its stronger twin (eco_cells.tcl), or, with
#   none or with a partition's pin as the driver, the loads get buffers as
#   above.
# Loads that are many or spread out go to groups, each with a buffer of its
# own (ECO_SLEW_GROUP_LOADS, ECO_SLEW_GROUP_UM).
# Only the new and changed cells are legalised, and only the nets on their
# pins lose their wires and get new global routes; every other wire stays as
# it is, and the detailed router, in this session, routes the nets that have
# no wire around them. The database must come out with no router marker.
# Extraction drops the router's patches in memory (extracted_wires.tcl), so
# this session does not extract: the stage's make target writes the SPEF in
# a session of its own and times the result there.
set corners {slow typical fast}
foreach variable {ECO_FINAL_SLEW_MARGIN ECO_SLEW_GROUP_LOADS ECO_SLEW_GROUP_UM FILL_CELLS DETAIL_PLACEMENT_ARGS REPORTS_DIR} {
  if {![info exists ::env($variable)]} {
    puts "eco_slew: FAIL, $variable is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] eco_final.tcl]
set block [eco_read_final eco_slew ECO_SLEW $corners]
source [file join [file dirname [info script]] extracted_wires.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# a pin by its name, or the top-level port of that name
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 1024 "$name, read from the slew report, is no pin or port"
  }
  return $pin
}
proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}
proc net_name_of {pin} {
  if {[is_port $pin]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    return [[$bterm getNet] getName]
  }
  return [get_full_name [get_nets -of_objects $pin]]
}

# pins within the margin of the limit at any corner, with their slews
set limit 320.0
set_max_transition [expr {$limit * (100 - $::env(ECO_FINAL_SLEW_MARGIN)) / 100.0}] [current_design]
# Only the standard cells' pins have a limit (their libraries' 320 ps); the
# margin's design-wide limit also reaches the ports and the partitions'
# pins, which have none, so those are left out.
set worst {}
set unlimited {}
foreach corner $corners {
  foreach name [slew_violator_pins $corner] {
    set pin [pin_or_port $name]
    if {[is_port $pin] || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend unlimited $name
      continue
    }
    set slew [get_property $pin slew_max]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }
}
set_max_transition $limit [current_design]
utl::info FLW 1025 "[llength [lsort -unique $unlimited]] ports and partition pins within the margin left out: they have no limit"
utl::info FLW 1010 "[dict size $worst] cell pins within $::env(ECO_FINAL_SLEW_MARGIN)% of the slew limit at one corner or more"
if {[dict size $worst] == 0} {
  utl::info FLW 1011 "nothing to mend, the final database stays as it is"
  exit 0
}

# the pins, by the net that they are on
set by_net {}
dict for {name slew} $worst {
  set pin [pin_or_port $name]
  dict lappend by_net [net_name_of $pin] $name
}

proc driver_of {net_name} {
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"] {
    return $pin
  }
  return ""
}
proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

# a load pin with the middle of its shape, in database units
proc load_point {pin} {
  set box [[db_iterm $pin] getBBox]
  return [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# points split at the median of the wider side of their box until each group
# has at most ECO_SLEW_GROUP_LOADS points and spans at most ECO_SLEW_GROUP_UM
proc load_groups {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($width, $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $points] <= 1 ||
      ([llength $points] <= $::env(ECO_SLEW_GROUP_LOADS) && $span <= $::env(ECO_SLEW_GROUP_UM))} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}

remove_fillers
set touched {}
set new_nets {}
set buffers 0
set index 0
set upsized 0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  puts "eco_slew: FAIL, no BUFx4f_ASAP7_75t_L in the loaded libraries"
  exit 1
}
dict for {net_name names} $by_net {
  set driver [driver_of $net_name]
  if {$driver eq ""} {
    utl::warn FLW 1012 "$net_name: no cell drives it, left as it is"
    continue
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  # a partition's pin has no stronger twin, so its loads get buffers; the
  # eighth whole run left tile_rdata[112] from u_tile3 at 0.368 ns at SS
  set from_partition [[$driver_inst getMaster] isBlock]
  # the loads within the margin: cells' input pins and output ports; only
  # the cells' pins can go to a buffer
  set load_slew 0
  set loads {}
  foreach name $names {
    set pin [pin_or_port $name]
    if {[is_port $pin] ? [get_property $pin direction] eq "output" : [get_property $pin direction] eq "input"} {
      set load_slew [expr {max($load_slew, [dict get $worst $name])}]
      if {![is_port $pin]} {
        lappend loads $pin
      }
    }
  }
  set driver_slew [get_property $driver slew_max]
  set stronger ""
  if {!$from_partition && ($driver_slew >= 0.5 * $load_slew || [llength $loads] == 0)} {
    set stronger [stronger_master [[$driver_inst getMaster] getName]]
  }
  if {$stronger ne ""} {
    utl::info FLW 1014 [format "%s: %s %s to %s (driver %.0f ps, loads up to %.0f ps)" $net_name \
      [$driver_inst getName] [[$driver_inst getMaster] getName] $stronger $driver_slew $load_slew]
    replace_cell [$driver_inst getName] $stronger
    lappend touched $driver_inst
    incr upsized
    continue
  }
  if {[llength $loads] == 0} {
    utl::warn FLW 1015 "$net_name: no stronger driver and no load within the margin, left as it is"
    continue
  }
  # the loads within the margin go to groups of at most ECO_SLEW_GROUP_LOADS
  # loads spanning at most ECO_SLEW_GROUP_UM, split at the median along the
  # wider side of their box; each group gets a buffer halfway between the
  # driver and the middle of its loads. One buffer for all of them left
  # eco_slew_buf_1 of the eighth whole run with 38 scan-enable pins spread
  # over the record input, at 0.427 ns at SS.
  set driver_box [[db_iterm $driver] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set net [sta::sta_to_db_net [get_nets $net_name]]
  foreach group [load_groups [lmap load $loads {load_point $load}]] {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 1]
      incr y [lindex $point 2]
    }
    set x [expr {($x / [llength $group] + $driver_x) / 2}]
    set y [expr {($y / [llength $group] + $driver_y) / 2}]
    # names free in the database: a later pass of this stage finds the
    # earlier passes' buffers and nets there
    while {[$block findInst eco_slew_buf_$index] ne "NULL" || [$block findNet eco_slew_net_$index] ne "NULL"} {
      incr index
    }
    set name eco_slew_buf_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block eco_slew_net_$index]
    if {$buffer eq "NULL" || $out eq "NULL"} {
      utl::error FLW 1027 "$name or eco_slew_net_$index could not be created"
    }
    incr index
    $out setSigType [$net getSigType]
    foreach point $group {
      set iterm [db_iterm [lindex $point 0]]
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 1016 [format "%s: %s takes %d loads at (%.1f, %.1f) um (driver %.0f ps, loads up to %.0f ps)" \
      $net_name $name [llength $group] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $driver_slew $load_slew]
    lappend touched $buffer
    lappend new_nets $out
    incr buffers
  }
}
utl::info FLW 1017 "$upsized drivers made stronger, $buffers buffers added"
if {[llength $touched] == 0} {
  utl::info FLW 1011 "nothing to mend, the final database stays as it is"
  exit 0
}
global_connect

eco_legalize $block $touched
check_placement -verbose

# the nets on the touched cells' pins lose their wires and get new global
# routes; every other net keeps its wires and guides
set nets $new_nets
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1018 "[llength $nets] nets to be routed again: [lsort [lmap net $nets {$net getName}]]"
eco_route_keeping_guides $block $nets $::env(REPORTS_DIR)/eco_slew_congestion.rpt
eco_check_guides $block $nets

eco_route_in_session $nets $::env(REPORTS_DIR)/6_3_eco_slew_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# every new or changed cell on both supplies
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1023 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

source [file join [file dirname [info script]] eco_write.tcl]
eco_write_final $block $::env(DESIGN_ODB)
