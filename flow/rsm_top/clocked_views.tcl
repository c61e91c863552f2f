# abstract and timing model of a partition from its clocked, not yet routed
# database, one corner a session, for the top to balance and time against until
# the routed views exist; wires are placement estimates, so every figure that
# rests on these views is an estimate
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir $::env(VIEW_DIR)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
