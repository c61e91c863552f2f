# Netlist and SPEF of one level, written from its database for a timing run
# of the project's own. Run in openroad with DESIGN_ODB, LIB_FILES, NETLIST,
# SPEF and PLATFORM_DIR set. A routed database is extracted with the kit's
# rules, as the flow's final report does. Any other gets the placement
# estimate, and its figures are then estimates.
foreach variable {DESIGN_ODB NETLIST SPEF LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($variable)]} {
    puts "write_parasitics: FAIL, $variable is not set"
    exit 1
  }
}
if {![file exists $::env(DESIGN_ODB)]} {
  puts "write_parasitics: FAIL, no database $::env(DESIGN_ODB)"
  exit 1
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# fillers, taps and decaps have no function, as in the flow's final netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  puts "write_parasitics: [$block getName], extracted from the routed wires"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "write_parasitics: [$block getName], estimated from the placement"
}
