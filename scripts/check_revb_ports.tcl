# run by make check-revb-top in the flow's environment; RSM_REVB_ODB and
# RSM_REVB_BUDGET (ps) override the placed database and the 685 ps budget

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
if {[info exists ::env(RSM_REVB_ODB)]} {
  set odb $::env(RSM_REVB_ODB)
}
set budget 685
if {[info exists ::env(RSM_REVB_BUDGET)]} {
  set budget $::env(RSM_REVB_BUDGET)
}
if {![file exists $odb]} {
  puts "check_revb_ports: FAIL, no database $odb"
  exit 1
}
read_db $odb

# a database with a clock tree is timed with propagated clocks, from the tree's
# mean arrival, and a routed one with extracted wires
set clock_tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set clock_tree 1
    break
  }
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# the top's SDC takes both budgets from these variables; they are functional
# budgets, so the SDC is read in func, where scan_mode holds every reset
# synchronizer's test bypass off (the flow's own mode times the bypass too)
set ::rsm_rec_budget $budget
set ::rsm_rpt_budget $budget
set ::SIGNOFF_MODE func
set ::clock_tree_built $clock_tree
read_sdc $::env(RSM_TOP_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  # the timer sees the extracted wires only once the SPEF is read (checks
  # before this fix timed the routed database without wire delay)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/check_revb_ports.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "check_revb_ports: [file tail $odb], clock tree $clock_tree, routed $routed"

set corner slow
if {[info exists ::env(CORNERS)] && [lsearch -exact $::env(CORNERS) slow] < 0} {
  set corner [lindex [sta::corners] 0]
}

set failed 0
puts [format "%-24s %8s %10s  %s" "port group" "paths" "slack ps" "worst endpoint"]
foreach {label direction pattern} {
  "rec_ inputs"  from {rec_tvalid rec_tdata[*] rec_tkeep[*] rec_tlast}
  "rec_ outputs" to   {rec_tready}
  "rpt_ inputs"  from {rpt_ready}
  "rpt_ outputs" to   {rpt_valid rpt_data[*]}
} {
  set ports [get_ports $pattern]
  set paths [find_timing_paths -$direction $ports -path_delay max -corner $corner -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "%-24s %8d %10s  %s" $label 0 "-" "no path found"]
    set failed 1
    continue
  }
  set worst [lindex $paths 0]
  # the kit's Liberty sets ps as the time unit
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts [format "%-24s %8d %10.1f  %s" $label [llength $paths] $slack $endpoint]
  if {$slack < 0} {
    set failed 1
  }
}

if {$failed} {
  puts "check_revb_ports: FAIL at $budget ps"
  exit 1
}
puts "check_revb_ports: PASS at $budget ps"
