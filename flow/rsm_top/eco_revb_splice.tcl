# Revision B's routed database: the ECO's database (flow/rsm_top/eco_revb.tcl)
# with the wires that its own routing session gave the nets without one
# (flow/rsm_top/eco_revb_route.tcl), encoded from that session's DEF. No other
# net's wire is touched, so each keeps the base's. Each encoded wire is
# checked by writing this database's DEF and comparing the net's routing
# there with the routing session's, word for word.
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common def_wires.tcl]

set listed [eco_listed_nets $::env(RESULTS_DIR)/5_1_eco_revb_nets.txt]

set routes [def_net_routes $::env(RESULTS_DIR)/5_2_eco_revb_route.def]

# held nets that the routing check sent to the routing session again
# (flow/rsm_top/eco_revb_check.tcl) take that session's wire in place of their own
set extras [eco_extra_net_names $::env(RESULTS_DIR)/5_2_eco_revb_extra.txt]
foreach name $extras {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || ![dict exists $routes $name]} {
    utl::error FLW 1069 "net $name to route again has no wire here or no routing in the routing session's DEF"
  }
  odb::dbWire_destroy [$net getWire]
}
set spliced {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routes $name]} {
    if {[lsearch -exact $listed $name] >= 0} {
      utl::error FLW 1042 "listed net $name has no routing in the routing session's DEF"
    }
    continue
  }
  def_encode_wire $block $net [dict get $routes $name]
  lappend spliced $name
}
foreach name $listed {
  if {[lsearch -exact $spliced $name] < 0} {
    utl::error FLW 1043 "listed net $name was not given a wire"
  }
}
utl::info FLW 1044 "[llength $spliced] wires encoded from the routing session, [llength $listed] of them the ECO's nets, [llength $extras] held nets routed again"

set check $::env(RESULTS_DIR)/5_2_eco_revb_splice.def
write_def $check
set written [def_net_routes $check]
set differ {}
foreach name $spliced {
  if {![dict exists $written $name] || [dict get $written $name] ne [dict get $routes $name]} {
    lappend differ $name
  }
}
if {[llength $differ] > 0} {
  utl::error FLW 1045 "[llength $differ] encoded wires differ from the routing session's: [lrange $differ 0 9]"
}
file delete $check
utl::info FLW 1046 "each encoded wire reads back as the routing session wrote it"

write_db $::env(RESULTS_DIR)/5_2_route.odb
