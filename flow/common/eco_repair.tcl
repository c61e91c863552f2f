# corners as sign-off reads them
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# A path found earlier is freed by the next search, so each slack is read
# before the next search starts.
proc worst_slack {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc failing_endpoints {corner delay} {
  return [llength [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
}

proc limit_violators {corner check} {
  sta::redirect_string_begin
  report_check_types $check -violators -corner $corner
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc report_corners {stage} {
  foreach corner $::corners {
    utl::info FLW 971 [format "%-28s %-8s setup %8s ps (%d failing), hold %8s ps (%d failing),\
      slew %d, cap %d, fanout %d" $stage $corner \
      [worst_slack $corner max] [failing_endpoints $corner max] \
      [worst_slack $corner min] [failing_endpoints $corner min] \
      [limit_violators $corner -max_slew] [limit_violators $corner -max_capacitance] \
      [limit_violators $corner -max_fanout]]
  }
}

# extracted parasitics
# One extraction serves every corner, and each corner reads it on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_repair.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_corners "before the ECO"

# The top is routed globally by the three-dimensional router, whose routes the
# resizer cannot follow (RSZ-0074), so only a partition keeps FastRoute's
# incremental mode open during the repair.
set router $::env(ECO_GLOBAL_ROUTER)
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}
if {$router eq "fastroute"} {
  global_route -start_incremental
}

source [file join [file dirname [info script]] eco_route.tcl]

# repair
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 50
report_corners "after repair, not extracted"

# new and changed cells
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  lappend touched $inst
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
utl::info FLW 972 "$added cells added, $changed resized or moved, $removed removed by repair"

# Only the new and changed cells are legalised. Every other placed cell is
# locked for the detailed placer and released after it.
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
check_placement -verbose

# nets to route again
# A removed buffer leaves its neighbours' cells in place, so nets are also
# compared by the pins that they connect.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $nets $net] >= 0} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    lappend nets $net
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 973 "[llength $nets] nets to be routed again"

if {$router eq "fastroute"} {
  global_route -end_incremental
} else {
  eco_route_keeping_guides $block $nets $::env(REPORTS_DIR)/eco_congestion.rpt
}

# guides inside a partition, and the wires to destroy
eco_check_guides $block $nets
eco_destroy_wires $block

# Detailed routing runs in the flow's own stage, in a session without the
# timing data.
write_db $::env(RESULTS_DIR)/5_1_grt.odb
