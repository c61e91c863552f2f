# Slew ECO on a final database: the driver of every pin over its slew limit at
# any of sign-off's three corners is swapped to its SLVT twin (to its LVT twin
# where the level loads no SLVT and the driver is RVT). (Checked at the
# slow corner alone, it left the tile's fourth run 11.7 ps over at FF.) The twin has the same footprint
# and pins, so no wire moves, and only the DEF, the netlist and the GDS are
# written again.
set corners {slow fast typical}
foreach corner $corners {
  set libs($corner) $::env(ECO_VT_[string toupper $corner]_LIB_FILES)
  if {[llength $libs($corner)] == 0} {
    puts "eco_vt: FAIL, no Liberty files for the $corner corner"
    exit 1
  }
}
foreach file [concat $libs(slow) $libs(fast) $libs(typical) $::env(DESIGN_ODB) $::env(DESIGN_SPEF) $::env(DESIGN_SDC)] {
  if {![file exists $file]} {
    puts "eco_vt: FAIL, no file $file"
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
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(DESIGN_SPEF)
}
set_propagated_clock [all_clocks]

# pins over their limit at any corner, each once
source [file join [file dirname [info script]] extracted_wires.tcl]
proc slew_violators {} {
  set pins {}
  foreach corner $::corners {
    set found [slew_violator_pins $corner]
    utl::info FLW 966 "[llength $found] pins over their slew limit at the $corner corner"
    lappend pins {*}$found
  }
  return [lsort -unique $pins]
}

set swapped 0
set pins [slew_violators]
if {[llength $pins] > 0 && [sta::max_slew_violation_count] == 0} {
  puts "eco_vt: FAIL, [llength $pins] pins read from the report but no slew violation counted"
  exit 1
}
utl::info FLW 960 "[llength $pins] pins over their slew limit at one corner or more"
foreach name $pins {
  set pin [get_pins $name]
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 961 "$name: no cell drives its net"
    continue
  }
  # by the timer's own instance, since a name with brackets read back by
  # findInst gave no instance
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  # the fastest twin that the level loads: SLVT, or LVT for an RVT driver
  # where the level has no SLVT (the top)
  set twin_master NULL
  foreach flavor {SL L} {
    if {[regsub {_ASAP7_75t_(L|R)$} $master "_ASAP7_75t_$flavor" twin] && $twin ne $master} {
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master ne "NULL"} {
        break
      }
    }
  }
  if {$twin_master eq "NULL"} {
    utl::warn FLW 962 "$name: driver [$inst getName] ($master) has no faster twin in the loaded libraries"
    continue
  }
  $inst swapMaster $twin_master
  utl::info FLW 963 "$name: [$inst getName] $master to $twin"
  incr swapped
}
if {$swapped == 0} {
  utl::info FLW 964 "nothing swapped, the final database stays as it is"
  exit 0
}

set left [llength [slew_violators]]
utl::info FLW 965 "$swapped drivers swapped, $left pins over their slew limit after"

# the same products as the flow's final stage
source [file join [file dirname [info script]] eco_write.tcl]
eco_write_final $block $::env(DESIGN_ODB)
