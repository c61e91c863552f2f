# Test of revision B's held-wire routing (make check-held-wires), first
# session: on the routed database of the flow's gcd example (BASE_ODB), the
# 16 resp_msg pins move in reverse order to the west edge on M4, clear of
# the pins that stay there, their nets
# lose their wires and are routed globally again as revision B's ECO does it
# (eco_route_keeping_guides, flow/common/eco_route.tcl), and the database and
# the list of nets to route are written as revision B's routing session reads
# them (5_1_grt.odb, 5_1_eco_revb_nets.txt in RESULTS_DIR).
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. flow common eco_route.tcl]
source $::env(PLATFORM_DIR)/fastroute.tcl

set nets {}
foreach bterm [$block getBTerms] {
  if {[string match resp_msg* [$bterm getName]]} {
    lappend nets [$bterm getNet]
  }
}
if {[llength $nets] != 16} {
  utl::error FLW 1050 "gcd has [llength $nets] resp_msg nets, the test expects 16"
}
# Each moved pin takes every sixth M4 track (0.012 + n * 0.048 um) from 1.02 um
# up, skipping tracks within 0.192 um of a pin that stays on the west edge,
# so that no two pins break a spacing rule: a marker between two fixed pins
# is one that no routing can clear.
set dbu [$block getDbUnitsPerMicron]
set kept {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $nets [$bterm getNet]] >= 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == 0} {
        lappend kept [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set track 21
foreach net [lreverse $nets] {
  while 1 {
    set y [expr {0.012 + $track * 0.048}]
    set clear 1
    foreach other $kept {
      if {abs($other - $y) < 0.192} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
    incr track
  }
  place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer M4 -location [list 0.0 $y] -pin_size {0.2 0.024}
  incr track 6
}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 1051 "[$net getName] has no wire in the routed example"
  }
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
}
eco_route_keeping_guides $block $nets $::env(RESULTS_DIR)/congestion.rpt
write_db $::env(RESULTS_DIR)/5_1_grt.odb
set channel [open $::env(RESULTS_DIR)/5_1_eco_revb_nets.txt w]
foreach net $nets {
  puts $channel [$net getName]
}
close $channel
