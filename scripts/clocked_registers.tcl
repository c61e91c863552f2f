# Every register and memory clock pin of one level must see both edges of its
# clock in the mode that CLOCKED_MODE names. OpenSTA passes no rising edge
# through a clock gate whose enable or test enable is held at 1, so a shift
# mode that holds scan_en at 1 leaves the lanes' registers and the register
# files behind their gates untimed.
foreach lib $::env(CLOCKED_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(CLOCKED_ODB)] && $::env(CLOCKED_ODB) ne ""} {
  read_db $::env(CLOCKED_ODB)
} else {
  read_verilog $::env(CLOCKED_NETLIST)
  link_design $::env(CLOCKED_TOP)
}

# constraints
set ::env(SIGNOFF_MODE) $::env(CLOCKED_MODE)
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
set_propagated_clock [all_clocks]

# clock edges at each register
set clock_pins [all_registers -clock_pins]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set missing {}
foreach pin $clock_pins {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend missing [get_full_name $pin]
      break
    }
  }
}
puts "clocked_registers: $::env(CLOCKED_MODE) mode, [llength $gates] clock gates, [llength $clock_pins] register clock pins, [llength $missing] missing a clock edge"
foreach name [lrange $missing 0 9] {
  puts "clocked_registers: no edge at $name"
}
if {[llength $clock_pins] == 0 || [llength $missing] > 0} {
  puts "clocked_registers: FAIL"
  exit 1
}
puts "clocked_registers: PASS"
