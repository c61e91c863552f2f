# Revision B's routing check, after each splice (flow/rsm_top/eco_revb_splice.tcl).
#
# The routing session holds every other net's wire as fixed special wires
# (flow/rsm_top/eco_revb_route.tcl). In the fourth whole run it ended with no
# marker, and sign-off's routing check then found an M4 corner-spacing marker
# between the held net net1198 and rpt_data[56] (runs/rsm_top_revb5.rst).
# The router's rule checks skip a pair of shapes that are both fixed, and in
# that session the held wires and every pin are fixed; which two shapes made
# that marker was not read, since the machine was replaced before its
# database could be. In the spliced database the held wires are ordinary
# wires again, so the router's checker, run here on the area of the rerouted
# nets, judges them as sign-off does.
#
# Each marker that names a net routed by the session and a held signal net
# puts the held net on the list of nets to route again
# (RESULTS_DIR/5_2_eco_revb_extra.txt), with its guides and without its
# wire, in the next round of the routing session, where the router sees both
# as its own. A clock net is never put on the list, since revision B changes
# no clock: a marker with one becomes a routing blockage of the next round
# (RESULTS_DIR/5_2_eco_revb_blocks.txt). The last line of
# RESULTS_DIR/5_2_eco_revb_check.txt is "again" when the list grew, else
# "done". Markers that name a routed net and no held signal net are counted
# and left to sign-off's routing check, which judges the whole database.
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common def_wires.tcl]

set round $::env(ECO_REVB_ROUND)
set extra_file $::env(RESULTS_DIR)/5_2_eco_revb_extra.txt
set listed [eco_listed_nets $::env(RESULTS_DIR)/5_1_eco_revb_nets.txt]
set extras [eco_extra_net_names $extra_file]
set routed [concat $listed $extras]

# the area of the routed nets' wires, and 2 um around it
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 1060 "routed net $name has no wire in the spliced database"
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      if {$area eq ""} {
        set area [list $x1 $y1 $x2 $y2]
      } else {
        lassign $area a1 b1 a2 b2
        set area [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
      }
    }
  }
}
if {$area eq ""} {
  utl::error FLW 1060 "the routed nets' wires have no shape"
}
lassign $area x1 y1 x2 y2
set die [$block getDieArea]
set area [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
  [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]

set report $::env(REPORTS_DIR)/5_2_eco_revb_check_$round.rpt
file delete $report
drt::check_drc -output_file $report -box $area
if {![file exists $report]} {
  utl::error FLW 1061 "the router's checker wrote no report ($report)"
}

# the report: for each marker a line 'violation type: RULE', a line
# 'srcs: KIND:NAME ...' and a line 'bbox = (X, Y) - (X, Y) on Layer LAYER'
set markers {}
set channel [open $report]
set marker {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^violation type: (.+)$} $line -> rule]} {
    if {$marker ne ""} {
      utl::error FLW 1062 "marker without its place in $report: $marker"
    }
    set marker [dict create rule $rule]
  } elseif {[regexp {^srcs:(.*)$} $line -> sources] && $marker ne "" && ![dict exists $marker srcs]} {
    dict set marker srcs [string trim $sources]
  } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
              $line -> mx1 my1 mx2 my2 layer] && $marker ne "" && [dict exists $marker srcs]} {
    dict set marker place [format "%s at %.3f %.3f um" $layer $mx1 $my1]
    dict set marker box [list $layer $mx1 $my1 $mx2 $my2]
    lappend markers $marker
    set marker {}
  } else {
    utl::error FLW 1062 "line not understood in $report: $line"
  }
}
close $channel
if {$marker ne ""} {
  utl::error FLW 1062 "marker without its place at the end of $report"
}

# a clock net: the tree builder's type, or a clock pin on it
proc eco_revb_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# With ECO_ROUTE_MARKER_BLOCKS set, a marker between a routed net and a held
# net becomes a routing blockage of the next round's session
# (RESULTS_DIR/5_2_eco_revb_blocks.txt), and the held net keeps its wire. In
# the register master's crowded region each held net routed again met further
# held nets, 1, 3 and then 6 of them in three rounds (runs/rsm_top_status1.rst).
set blocks_file $::env(RESULTS_DIR)/5_2_eco_revb_blocks.txt
set blocking [expr {[info exists ::env(ECO_ROUTE_MARKER_BLOCKS)] && $::env(ECO_ROUTE_MARKER_BLOCKS) ne ""}]
set blocks {}
if {[file exists $blocks_file]} {
  set channel [open $blocks_file]
  set blocks [split [string trim [read $channel]] "\n"]
  close $channel
}
set new_blocks 0
# a marker's box on the list of blockages, once, counting the new ones
proc eco_revb_block_marker {marker blocks_name count_name} {
  upvar 1 $blocks_name blocks $count_name count
  set box [dict get $marker box]
  if {[lsearch -exact $blocks $box] < 0} {
    lappend blocks $box
    incr count
  }
}

set added {}
set left 0
set other 0
foreach marker $markers {
  set names {}
  # split on blanks, not as a Tcl list: a name such as tile_rdata\[14\]
  # keeps its backslashes, as the database has them
  foreach source [split [dict get $marker srcs] " "] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend names $name
    }
  }
  set ours {}
  set held {}
  foreach name $names {
    if {[lsearch -exact $routed $name] >= 0} {
      lappend ours $name
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 1063 "marker names net $name, which is not in the database"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend held $net
    }
  }
  set text "[dict get $marker rule]: [dict get $marker srcs], [dict get $marker place]"
  if {[llength $ours] == 0} {
    incr other
    continue
  }
  # A marker with a clock net becomes a routing blockage of the next round
  # whatever ECO_ROUTE_MARKER_BLOCKS says, and the clock net keeps its wire:
  # revision B changes no clock. Before this, the stage stopped on one
  # (FLW-1064): an end-of-line spacing marker on M4 between rpt_data[1] and
  # the clock root net clknet_0_clknet_clkroot_registers, on the base after
  # the grouped slew ECO (runs/signoff_run9.rst).
  set clocks [lmap net $held {expr {[eco_revb_clock_net $net] ? [$net getName] : [continue]}}]
  if {[llength $clocks] > 0} {
    eco_revb_block_marker $marker blocks new_blocks
    utl::info FLW 1064 "round $round: $text; the clock net [join $clocks {, }] keeps its wire, blocked for the next round"
    continue
  }
  if {[llength $held] == 0} {
    incr left
    utl::warn FLW 1065 "marker that no held net's new route can clear, left to sign-off: $text"
    continue
  }
  if {$blocking} {
    eco_revb_block_marker $marker blocks new_blocks
    utl::info FLW 1127 "round $round: $text; blocked for the next round"
    continue
  }
  foreach net $held {
    if {[lsearch -exact $added [$net getName]] < 0} {
      lappend added [$net getName]
    }
  }
  utl::info FLW 1066 "round $round: $text; held net [join [lmap net $held {$net getName}] {, }] to route again"
}
if {$blocking || $new_blocks > 0} {
  set channel [open $blocks_file w]
  foreach box $blocks {
    puts $channel $box
  }
  close $channel
}

set extras [lsort -unique [concat $extras $added]]
set channel [open $extra_file w]
foreach name $extras {
  puts $channel $name
}
close $channel

set verdict [expr {[llength $added] > 0 || $new_blocks > 0 ? "again" : "done"}]
utl::info FLW 1067 "round $round: [llength $markers] markers in the routed nets' area, [expr {[llength $markers] - $other - $left}] with a held net, $left left to sign-off, $other not on a routed net; [llength $added] held nets added, [llength $extras] to route again; $verdict"
if {$blocking || $new_blocks > 0} {
  utl::info FLW 1128 "round $round: $new_blocks blockages added, [llength $blocks] for the next round"
}
set channel [open $::env(RESULTS_DIR)/5_2_eco_revb_check.txt a]
puts $channel "round $round: [llength $markers] markers, [llength $added] held nets added, $left left to sign-off, $other not on a routed net"
puts $channel $verdict
close $channel
