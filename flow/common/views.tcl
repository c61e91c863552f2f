# Abstract and timing model of a routed partition, one corner per session.
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output. The SDC is read without its driving cell, which
# write_timing_model would count into every arc.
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

# parasitics extracted from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The extraction reaches the timer only through a SPEF: views written after
# extract_parasitics alone had no wire delay (the reporter's registers were
# clocked at 167 ps against 302 ps with the SPEF read).
file mkdir $::env(VIEW_DIR)
write_spef $::env(VIEW_DIR)/${design}_$corner.spef
read_spef $::env(VIEW_DIR)/${design}_$corner.spef
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
