# Utilization of a partition's database as standard cells, taps and macros
# over the core, held to the specification's target within the tolerance of
# the placement check. Run in openroad with DESIGN_ODB set. Fillers and
# decaps are left out, since the flow adds them after routing to fill the
# rows. The top has no target and its figure is only reported.
if {![info exists ::env(DESIGN_ODB)] || ![file exists $::env(DESIGN_ODB)]} {
  puts "utilization: FAIL, no database [expr {[info exists ::env(DESIGN_ODB)] ? $::env(DESIGN_ODB) : {}}]"
  exit 1
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set targets {rsm_tile 52.0 rsm_reporter 54.0}
set tolerance 3.0

set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    set kind fill
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set kind taps
  } elseif {[$master isBlock]} {
    set kind macros
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set measured [expr {100.0 * $used / $core_area}]

puts [format "%-8s %10s" "" "um2"]
foreach kind {cells taps macros fill} {
  puts [format "%-8s %10.1f" $kind [dict get $areas $kind]]
}
puts [format "%-8s %10.1f" core $core_area]

if {![dict exists $targets $design]} {
  puts [format "utilization: %s is at %.1f%%, with no target" $design $measured]
  exit 0
}
set target [dict get $targets $design]
set verdict [expr {abs($measured - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "utilization: %s, %s is at %.1f%% against %.0f%% (tolerance %.0f points)" \
  $verdict $design $measured $target $tolerance]
if {$verdict ne "PASS"} {
  exit 1
}
