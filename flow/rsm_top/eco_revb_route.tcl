# Revision B's detailed routing, in a session of its own from the ECO's
# global routing (flow/rsm_top/eco_revb.tcl): only the nets that the ECO
# listed are routed, and every other routed signal net is held.
#
# A held net is special while the router works, with its wire's shapes as
# special wires, so that the router reads them as fixed shapes and never
# routes the net. The router's writer then leaves
# the special nets without wires, so this session's database is not kept:
# the routed nets' wires are written as DEF, and
# flow/rsm_top/eco_revb_splice.tcl encodes them into the ECO's database, whose
# held nets keep the wires that they had. In the ECO's own session the
# router routed the listed nets around the others' wires, but it also routed
# again the 4 nets of the clocks' roots while it cleared the report nets'
# markers, and revision B's hold at FF read 1.9 ps worse than the base's,
# -0.9 ps on reg_idle_out[1] to tile_idle[1] (third whole run,
# runs/signoff_run3.rst). Marking nets special in the session that had already
# run pin access crashed the global router after it.
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] .. common def_wires.tcl]
source [file join [file dirname [info script]] .. common hold_wires.tcl]

set names [eco_listed_nets $::env(RESULTS_DIR)/5_1_eco_revb_nets.txt]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1034 "listed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} {
    utl::error FLW 1035 "listed net $name has a wire or no guide"
  }
  lappend nets $net
}

# Held nets that revision B's routing check put on the list
# (flow/rsm_top/eco_revb_check.tcl): each loses its wire and keeps its
# guides, and is routed with the listed nets.
set extras [eco_extra_net_names $::env(RESULTS_DIR)/5_2_eco_revb_extra.txt]
foreach name $extras {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} {
    utl::error FLW 1068 "net $name to route again is not a routed signal net with guides"
  }
  odb::dbWire_destroy [$net getWire]
  lappend nets $net
}

# A held net's guides are dropped while it is special, since the router
# rejects a guide of a net that it does not route, and its wire becomes
# special wires (eco_hold_as_special_wires, flow/common/hold_wires.tcl).
set held 0
set shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
    $net setSpecial
    incr shapes [eco_hold_as_special_wires $net]
    incr held
  }
}
utl::info FLW 1030 "$held routed signal nets held as $shapes fixed shapes, [llength $nets] nets to route ([llength $extras] of them held nets routed again)"

# The router takes the access points that the ECO's session found and wrote
# (pin_access, flow/common/eco_route.tcl). With pin access run again here, it
# crashed on writing them back, on the held nets' pins.
eco_route_in_session $nets $::env(REPORTS_DIR)/5_1_eco_revb_drc.rpt -no_pin_access

# The router's writer leaves the held nets without wires, so the routed nets'
# wires go to revision B's database through DEF (flow/rsm_top/eco_revb_splice.tcl).
write_def $::env(RESULTS_DIR)/5_2_eco_revb_route.def
