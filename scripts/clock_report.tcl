# Insertion delay and skew of each clock at one level after its clock tree,
# at the slow corner. Run in openroad with DESIGN_ODB, DESIGN_SDC,
# SLOW_LIB_FILES and PLATFORM_DIR set, and DESIGN_SPEF for a routed database.
# The figures have no limit of their own, so the report fails only where
# there is nothing to measure.
set spef ""
if {[info exists ::env(DESIGN_SPEF)]} {
  set spef $::env(DESIGN_SPEF)
}
foreach file [list $::env(DESIGN_ODB) $::env(DESIGN_SDC) {*}$spef] {
  if {![file exists $file]} {
    puts "clock_report: FAIL, no file $file"
    exit 1
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
set block [ord::get_db_block]

# Before routing the clock tree is estimated on M5, where it is routed, as
# the flow's own clock tree step does.
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  puts "clock_report: parasitics from $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from the placement"
}

set tree_buffers [llength [get_cells -quiet clkbuf*]]
if {$tree_buffers == 0} {
  puts "clock_report: FAIL, [$block getName] has no clock tree buffers"
  exit 1
}

report_clock_latency

# arrivals at the clock pins of registers and of macros, apart
set failed 0
puts [format "%-10s %-9s %6s %8s %8s %8s %8s" clock sinks count "min ps" "mean ps" "max ps" "skew ps"]
foreach clock [all_clocks] {
  set arrivals [dict create registers {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    set kind [expr {$master ne "NULL" && [$master isBlock] ? "macros" : "registers"}]
    dict lappend arrivals $kind [get_property $pin arrival_max_rise]
  }
  foreach kind {registers macros} {
    set values [lsort -real [dict get $arrivals $kind]]
    if {[llength $values] == 0} {
      if {$kind eq "registers"} {
        puts "clock_report: FAIL, clock [get_name $clock] reaches no register"
        set failed 1
      }
      continue
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $kind [llength $values] \
      $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
  }
}
if {$failed} {
  exit 1
}
puts "clock_report: [$block getName], $tree_buffers clock tree buffers"
