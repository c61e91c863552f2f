# Revision B's spares at LVT, on its final database (make revb-top).
#
# The revision B ECO connects a spare buffer (BUFx4, RVT) into each report
# port path that misses the 685 ps budget by less than its margin on
# estimated wires. Once routed, rpt_data[3] still missed by 9.4 ps at SS
# (fifth top run), with the spare's own delay 122 ps. Every connected spare on
# a report port path that misses at the slow corner is swapped to its LVT twin,
# which shares its footprint and pins, so no wire moves; the spares are
# revision B's own cells (the frozen table's except list), and no other cell
# changes. The database, DEF and netlist are written again.
foreach lib $::env(ECO_SPARES_LIB_FILES) {
  read_liberty $lib
}
foreach file [list $::env(DESIGN_ODB) $::env(DESIGN_SPEF) $::env(DESIGN_SDC)] {
  if {![file exists $file]} {
    utl::error FLW 924 "no file $file"
  }
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
read_spef $::env(DESIGN_SPEF)
set_propagated_clock [all_clocks]

proc report_ports {stage} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -to [get_ports rpt_*] -sort_by_slack]
    if {[llength $paths] == 0} {
      utl::error FLW 925 "no timed path to a report port"
    }
    utl::info FLW 926 [format "%-8s report ports, worst %s slack %.1f ps" $stage $delay \
      [get_property [lindex $paths 0] slack]]
  }
}
report_ports before

set swapped 0
foreach path [find_timing_paths -path_delay max -to [get_ports rpt_*] -slack_max 0 \
                -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || ![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
      continue
    }
    # spares are kept from the optimisers by dont_touch, which stays on them
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $twin
    $inst setDoNotTouch 1
    utl::info FLW 927 "[$inst getName] $master to $twin"
    incr swapped
  }
}
report_ports after
if {$swapped == 0} {
  utl::info FLW 928 "no spare swapped, the final database stays as it is"
  exit 0
}
source [file join [file dirname [info script]] .. common eco_write.tcl]
eco_write_final $block $::env(DESIGN_ODB)
