# Extraction of a routed database for the timer. extract_parasitics alone
# never reaches the timer in this OpenROAD, so the wires go through a SPEF,
# one extraction for every corner, each corner reading it on its own as
# sign-off reads its parasitics. Extraction drops the router's patches from
# the database in memory, so a script that extracts must not write that
# database afterwards.
proc read_extracted_wires {spef corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Pins over their slew limit at one corner, read from the timer's report. A
# report that lists violators without its heading is not read.
proc slew_violator_pins {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  if {[regexp -nocase {max slew} $text] == 0 && [llength $pins] > 0} {
    utl::error FLW 929 "slew violators at $corner without the report's heading"
  }
  return $pins
}
