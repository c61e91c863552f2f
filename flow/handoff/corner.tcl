# The SDC is read in its model mode (func's clocks and case analysis with
# scan_en free, so that the model carries scan_en's arcs) and without its
# driving cell, which
# write_timing_model would count into every arc. Each corner gets a session of
# its own, since with several corners loaded every model takes the slow
# clock-to-output.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# constraints
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the model must not carry the chip's driver
set probe [file join $out ${design}_${corner}_drivers.sdc]
write_sdc -no_timestamp $probe
set stream [open $probe]
set written [read $stream]
close $stream
file delete $probe
if {[string match "*set_driving_cell*" $written]} {
  puts "Error: $::env(HANDOFF_SDC) still sets a driving cell with VIEWS_WITHOUT_DRIVER set"
  exit 1
}

# parasitics
# the kit's extraction rules hold one process corner, so the wires are the
# same at every corner and only the cells differ
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
# the timer sees the extracted wires only once the SPEF is read
read_spef $out/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
