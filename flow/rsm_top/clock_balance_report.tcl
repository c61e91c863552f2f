# run by make clock-balance-top in the flow's environment with one corner loaded
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb $::env(RSM_BALANCE_ODB)
if {![file exists $odb]} {
  puts "clock_balance: FAIL, no database $odb"
  exit 1
}
read_db $odb
set ::clock_tree_built 1
read_sdc $::env(RSM_TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires on a routed database, placement estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # the timer sees the extracted wires only once the SPEF is read
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/clock_balance_report.spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_balance.tcl]
report_clock_balance $::env(RSM_BALANCE_CORNER)
lassign [register_mean cfg_clk $::env(RSM_BALANCE_CORNER)] mean count
puts [format "%s corner: top registers on cfg_clk, mean arrival %.1f ps over %d" $::env(RSM_BALANCE_CORNER) $mean $count]
