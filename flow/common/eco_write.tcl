# The products of the flow's final stage, written again after an ECO that
# changed only cells' masters on a final database (no wire moved): the
# database, then the DEF without routing obstructions and the netlist without
# physical cells, from which the flow's GDS step follows.
proc eco_write_final {block odb} {
  source $::env(SCRIPTS_DIR)/util.tcl
  write_db $odb
  # routing obstructions out of the DEF, as the flow's final stage does, but
  # for those that the database reserves for itself (the top's L die has one,
  # which the flow's own procedure stops on with ODB-1111)
  set deleted 0
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} {
      odb::dbObstruction_destroy $obstruction
      incr deleted
    }
  }
  utl::info FLW 967 "$deleted routing obstructions deleted for the DEF"
  write_def [file rootname $odb].def
  write_verilog [file rootname $odb].v -remove_cells [find_physical_only_masters]
}
