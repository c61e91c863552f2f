# A level's final database in a timing session at sign-off's corners, for the
# ECOs on it: each corner's libraries from PREFIX_<CORNER>_LIB_FILES, the
# database DESIGN_ODB, the SDC DESIGN_SDC in the functional mode, and the
# final SPEF DESIGN_SPEF read at each corner on its own, as sign-off reads its
# parasitics. A missing list or file stops the script with "NAME: FAIL".
proc eco_read_final {name prefix corners} {
  foreach variable {DESIGN_ODB DESIGN_SPEF DESIGN_SDC} {
    if {![info exists ::env($variable)]} {
      puts "$name: FAIL, $variable is not set"
      exit 1
    }
  }
  set files {}
  foreach corner $corners {
    set variable ${prefix}_[string toupper $corner]_LIB_FILES
    if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
      puts "$name: FAIL, no Liberty files for the $corner corner"
      exit 1
    }
    set libs($corner) $::env($variable)
    lappend files {*}$libs($corner)
  }
  foreach file [concat $files $::env(DESIGN_ODB) $::env(DESIGN_SPEF) $::env(DESIGN_SDC)] {
    if {![file exists $file]} {
      puts "$name: FAIL, no file $file"
      exit 1
    }
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(DESIGN_ODB)
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(DESIGN_SDC)
  foreach corner $corners {
    read_spef -corner $corner $::env(DESIGN_SPEF)
  }
  set_propagated_clock [all_clocks]
  return [ord::get_db_block]
}
