# corners as sign-off reads them
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# A path found earlier is freed by the next search, so each slack is read
# before the next search starts.
proc worst_slack {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc failing_endpoints {corner delay} {
  return [llength [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
}

proc limit_violators {corner check} {
  sta::redirect_string_begin
  report_check_types $check -violators -corner $corner
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc report_corners {stage} {
  foreach corner $::corners {
    utl::info FLW 971 [format "%-28s %-8s setup %8s ps (%d failing), hold %8s ps (%d failing),\
      slew %d, cap %d, fanout %d" $stage $corner \
      [worst_slack $corner max] [failing_endpoints $corner max] \
      [worst_slack $corner min] [failing_endpoints $corner min] \
      [limit_violators $corner -max_slew] [limit_violators $corner -max_capacitance] \
      [limit_violators $corner -max_fanout]]
  }
}

# extracted parasitics
# The resizer estimates each net that it creates or changes, and with no
# estimate at all it falls back to wire-load models (EST-0027), which give
# such a net no wire: the first top ECO timed its hold buffers and repeaters
# so (runs/rsm_top_eco1.rst), and the second whole run's strengthening after
# hold repair found no driver near the slew limit, while the rerouted nets of
# its hold buffers reached 0.38 to 0.40 ns at SS. Every net is therefore
# estimated from the placement first, and the extracted wires then take the
# place of the estimate on every net that the extraction holds, so that only
# the nets that the repair changes are timed on estimates.
estimate_parasitics -placement
source [file join [file dirname [info script]] extracted_wires.tcl]
read_extracted_wires $::env(OBJECTS_DIR)/eco_repair.spef $corners
report_corners "before the ECO"

# Clock arrivals on the routed base's wires, which the repair times against:
# each register clock pin's latest (slow) and earliest (fast) rise. A level's
# clock trim after the reroute reads them (ECO_CLOCK_BEFORE).
if {[info exists ::env(ECO_CLOCK_BEFORE)] && $::env(ECO_CLOCK_BEFORE) ne ""} {
  set channel [open $::env(ECO_CLOCK_BEFORE) w]
  foreach pin [all_registers -clock_pins] {
    puts $channel [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $channel
}

# The top is routed globally by the three-dimensional router, whose routes the
# resizer cannot follow (RSZ-0074), so only a partition keeps FastRoute's
# incremental mode open during the repair.
set router $::env(ECO_GLOBAL_ROUTER)
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}
if {$router eq "fastroute"} {
  global_route -start_incremental
}

source [file join [file dirname [info script]] eco_route.tcl]

# repair
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100

# Drivers of the pins still over their slew limit at any corner are swapped to
# a stronger cell of the same function and flavor (the weakest with twice the
# drive, where there is one), up to three steps.
# The resizer leaves its own long-wire repeaters at BUFx2, and the top's
# fourth run ended with 51 pins over the limit at SS, most of them on nets of
# 140 to 250 um across a partition on M7 driven by BUFx2 repeaters or port
# buffers, or on scan flops (SDFHx1) in the band's crowded west end, whose
# stronger twins the flow otherwise leaves out. Wires stay as they are, so the
# extracted parasitics still hold for the check after each step. A stronger
# driver is also faster, so hold is repaired after it.
source [file join [file dirname [info script]] eco_cells.tcl]
proc slew_drivers {} {
  set drivers {}
  foreach corner $::corners {
    foreach name [slew_violator_pins $corner] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {![[$inst getMaster] isBlock] && [lsearch -exact $drivers $inst] < 0} {
          lappend drivers $inst
        }
      }
    }
  }
  return $drivers
}
# The steps take every pin within ECO_DRIVER_MARGIN percent of the 320 ps
# limit, since the reroute that follows moves wires. They run again after
# hold repair, whose buffers load the nets further: in the whole run a hold
# buffer joined the five loads of the distributor's live[1] scan flop, left
# at SDFHx1, and that net reached 0.41 to 0.44 ns at SS once rerouted.
proc strengthen_slew_drivers {stage} {
  set_max_transition [expr {320 * (100 - $::env(ECO_DRIVER_MARGIN)) / 100.0}] [current_design]
  set upsized 0
  for {set step 0} {$step < 3} {incr step} {
    set changed 0
    foreach inst [slew_drivers] {
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master ne ""} {
        replace_cell [$inst getName] $master
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    incr upsized $changed
  }
  set_max_transition 320 [current_design]
  utl::info FLW 977 "$stage: $upsized drivers of pins within $::env(ECO_DRIVER_MARGIN)% of the slew limit made stronger"
}
strengthen_slew_drivers "after repair"

# New buffers on long nets get twice the drive. Their nets have no extracted
# wires yet, and the fifth top run's repeaters over a partition, left at
# BUFx2 on estimated wires, reached 0.35 to 0.37 ns at SS once routed, with
# up to 1.3 times the estimated capacitance.
set long_wire [expr {$::env(ECO_LONG_WIRE) * [$block getDbUnitsPerMicron]}]
set repeaters 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set master [stronger_master [[$inst getMaster] getName]]
    if {[$box dx] + [$box dy] >= $long_wire && $master ne ""} {
      replace_cell [$inst getName] $master
      incr repeaters
    }
  }
}
utl::info FLW 978 "$repeaters new buffers on nets over $::env(ECO_LONG_WIRE) um made stronger"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 50
strengthen_slew_drivers "after hold repair"
report_corners "after repair, not extracted"

# new and changed cells
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  lappend touched $inst
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
utl::info FLW 972 "$added cells added, $changed resized or moved, $removed removed by repair"

eco_legalize $block $touched
check_placement -verbose

# nets to route again
# A removed buffer leaves its neighbours' cells in place, so nets are also
# compared by the pins that they connect.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $nets $net] >= 0} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    lappend nets $net
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 973 "[llength $nets] nets to be routed again"

# A net that connects the same pins as before, each of them still inside one
# of its guides, keeps its guides: a resized driver or a cell that the
# legaliser shifted by a few sites needs no new global route. New global
# routes in the crowded design came out longer than the base's: in the second
# whole run the scan-enable net to the channel stage, whose driver the repair
# had made stronger, was routed 410 um and reached 0.8 ns at SS.
proc pin_center_in_guides {box guides} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach guide $guides {
    if {$x >= [$guide xMin] && $x <= [$guide xMax] && $y >= [$guide yMin] && $y <= [$guide yMax]} {
      return 1
    }
  }
  return 0
}
proc guides_cover_pins {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [$guide getBox]
  }
  if {[llength $guides] == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![pin_center_in_guides [$iterm getBBox] $guides]} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {![pin_center_in_guides [$bterm getBBox] $guides]} {
      return 0
    }
  }
  return 1
}
set new_routes {}
foreach net $nets {
  set name [$net getName]
  if {$router ne "fastroute" && [dict exists $connections $name]
      && [dict get $connections $name] eq [net_pins $net] && [guides_cover_pins $net]} {
    continue
  }
  lappend new_routes $net
}
utl::info FLW 979 "[llength $new_routes] of them routed globally again,\
  [expr {[llength $nets] - [llength $new_routes]}] keep their guides"

if {$router eq "fastroute"} {
  global_route -end_incremental
} else {
  eco_route_keeping_guides $block $new_routes $::env(REPORTS_DIR)/eco_congestion.rpt
}

# guides inside a partition, and the wires to destroy
eco_check_guides $block $nets
eco_destroy_wires $block

# Detailed routing runs in the flow's own stage, in a session without the
# timing data.
write_db $::env(RESULTS_DIR)/5_1_grt.odb
