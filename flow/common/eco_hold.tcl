# Sign-off times the typical corner as well as the two that the flow repairs,
# and a port path into its first flop missed hold there too.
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

# A path found earlier is freed by the next search, so its slack is read first.
proc report_hold {stage} {
  foreach corner $::corners {
    set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay min] 0] slack]
    set misses [find_timing_paths -corner $corner -path_delay min -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    utl::info FLW 991 "$stage, hold at $corner: worst [format %.1f $worst] ps,\
      [llength $misses] endpoints below zero"
  }
}

# extracted parasitics
source [file join [file dirname [info script]] extracted_wires.tcl]
read_extracted_wires $::env(OBJECTS_DIR)/eco_hold.spef $corners
report_hold "before the ECO"

# hold repair on the extracted wires
set margin $::env(ECO_HOLD_MARGIN)
set near [find_timing_paths -path_delay min -slack_max $margin \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
utl::info FLW 992 "[llength $near] endpoints within $margin ps of a hold miss at some corner"
foreach path $near {
  puts "  [format %6.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose

# Repair can leave a few endpoints short. Each of those gets a buffer of its
# own in front of the pin, one round at a time.
set buffer_cell [get_lib_cells */$::env(HOLD_BUF_CELL)]
for {set round 0} {$round < 3} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $short] == 0} {
    break
  }
  set pins [lmap path $short {get_property $path endpoint}]
  foreach pin $pins {
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net
  }
  utl::info FLW 993 "round $round: [llength $short] endpoints given one more buffer"
}
report_hold "after repair, new wires not yet extracted"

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
utl::info FLW 994 "$added cells added, $changed cells resized or moved by repair"

# Only the new and changed cells are legalised. Every other placed cell is
# locked for the detailed placer and released after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a touched cell are routed again
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 995 "[llength $nets] nets to be routed again"
global_route -end_incremental

# Detailed routing runs in the flow's own stage, in a session without the
# timing data, because the router on this tile takes about 18 GB alone.
write_db $::env(RESULTS_DIR)/5_1_grt.odb
