# Slew, setup and hold ECO on a final database: the driver of every pin over its slew limit at
# any of sign-off's three corners is swapped to its SLVT twin (to its LVT twin
# where the level loads no SLVT and the driver is RVT). (Checked at the
# slow corner alone, it left the tile's fourth run 11.7 ps over at FF.) The twin has the same footprint
# and pins, so no wire moves, and only the DEF, the netlist and the GDS are
# written again.
set corners {slow fast typical}
source [file join [file dirname [info script]] eco_final.tcl]
set block [eco_read_final eco_vt ECO_VT $corners]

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
set left [llength [slew_violators]]
utl::info FLW 965 "$swapped drivers swapped, $left pins over their slew limit after"

# Setup on register paths, after the slew swaps. The repair ECO meets setup on
# estimated wires before its reroute, and the whole sign-off run's top then
# missed by 5.6 ps at SS on one routed path. On each path that misses at a
# corner, the cells of the data path, launching register included, go to
# their faster twin, round by round, until no register path misses there.
# Paths from or to a port are left out: this script's timer reads the ports'
# budgets otherwise than sign-off (the top's report ports read -535 ps here,
# +154 ps at sign-off). A round after which hold is worse than before the
# round at any corner, and below zero, is undone, and the step stops.
proc faster_twin {master} {
  foreach flavor {SL L} {
    if {[regsub {_ASAP7_75t_(L|R)$} $master "_ASAP7_75t_$flavor" twin] && $twin ne $master} {
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master ne "NULL"} {
        return $twin_master
      }
    }
  }
  return NULL
}
proc worst_hold {} {
  set worst 1e9
  foreach corner $::corners {
    set worst [expr {min($worst, [sta::worst_slack -min -corner $corner])}]
  }
  return $worst
}
# The cells of a path's data part, from its endpoint back to the launching
# register's clock pin; none for a path from or to a port (a top-level
# port's name has no hierarchy divider, a pin's always has one). The
# timer's path properties stopped this OpenROAD on an assertion, so the
# path's pins are read instead.
proc register_path_insts {end} {
  set pins [[$end path] pins]
  if {[string first / [get_full_name [lindex $pins 0]]] < 0} {
    return {}
  }
  set insts {}
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0} {
      return {}
    }
    lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[get_property $pin is_register_clock]} {
      return [lsort -unique $insts]
    }
  }
  return {}
}
proc failing_register_paths {corner} {
  set failing {}
  foreach end [find_timing_paths -path_delay max -corner $corner -slack_max 0.0 \
                 -group_path_count 200 -endpoint_path_count 1] {
    set insts [register_path_insts $end]
    if {[llength $insts] > 0} {
      lappend failing [list [get_full_name [lindex [[$end path] pins] 0]] $insts]
    }
  }
  return $failing
}
set setup_swaps 0
foreach corner $corners {
  for {set round 1} {$round <= 10} {incr round} {
    set failing [failing_register_paths $corner]
    if {[llength $failing] == 0} {
      break
    }
    set hold_before [worst_hold]
    set undo {}
    foreach path $failing {
      lassign $path endpoint insts
      foreach inst $insts {
        set master [$inst getMaster]
        set twin [faster_twin [$master getName]]
        if {$twin ne "NULL" && ![dict exists $undo [$inst getName]]} {
          dict set undo [$inst getName] [list $inst $master]
          $inst swapMaster $twin
          utl::info FLW 981 "setup at $corner, $endpoint: [$inst getName] [$master getName] to [$twin getName]"
        }
      }
    }
    if {[dict size $undo] == 0} {
      utl::warn FLW 982 "[llength $failing] register paths miss setup at $corner with no cell left to swap"
      break
    }
    set hold_after [worst_hold]
    if {$hold_after < 0 && $hold_after < $hold_before} {
      dict for {name change} $undo {
        lassign $change inst master
        $inst swapMaster $master
      }
      utl::warn FLW 983 "round $round at $corner undone: hold [format %.1f [expr {$hold_after * 1e12}]] ps after it"
      break
    }
    incr setup_swaps [dict size $undo]
  }
  utl::info FLW 984 "setup at $corner: [llength [failing_register_paths $corner]] register paths miss after the swaps"
}
utl::info FLW 985 "$setup_swaps cells swapped for setup"
incr swapped $setup_swaps

# Hold on register paths, last. The repair ECO meets hold with a margin on
# estimated wires before its reroute, and the second whole run's top then
# read -9.7 ps at SS and -9.5 ps at FF on its routed wires, -2.9 and -7.4 ps
# after the clock trim. On each path that misses hold at a corner, the cells
# between its two registers go to their slower twin, round by round, and the
# launching register once none of them is left. A round
# after which more register paths miss setup than before it is undone, and
# the step stops.
proc slower_twin {master} {
  foreach {from to} {SL L L R} {
    if {[regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" twin]} {
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master ne "NULL"} {
        return $twin_master
      }
    }
  }
  return NULL
}
proc setup_misses {} {
  set misses 0
  foreach corner $::corners {
    incr misses [llength [failing_register_paths $corner]]
  }
  return $misses
}
# the cells of a register path's data part, both registers left out, and
# its launching register
proc hold_path_insts {end} {
  set pins [[$end path] pins]
  set capture [lindex $pins 0]
  if {[string first / [get_full_name $capture]] < 0} {
    return {}
  }
  set capture_inst [sta::sta_to_db_inst [get_cells -of_objects $capture]]
  set insts {}
  foreach pin [lrange $pins 1 end] {
    if {[string first / [get_full_name $pin]] < 0} {
      return {}
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[get_property $pin is_register_clock]} {
      set data {}
      foreach other [lsort -unique $insts] {
        if {$other ne $inst && $other ne $capture_inst} {
          lappend data $other
        }
      }
      return [list $data $inst]
    }
    lappend insts $inst
  }
  return {}
}
proc failing_hold_paths {corner} {
  set failing {}
  foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
                 -group_path_count 200 -endpoint_path_count 1] {
    set insts [hold_path_insts $end]
    if {[llength $insts] > 0} {
      lappend failing [list [get_full_name [lindex [[$end path] pins] 0]] {*}$insts]
    }
  }
  return $failing
}
set hold_swaps 0
foreach corner $corners {
  for {set round 1} {$round <= 10} {incr round} {
    set failing [failing_hold_paths $corner]
    if {[llength $failing] == 0} {
      break
    }
    set setup_before [setup_misses]
    set undo {}
    foreach path $failing {
      lassign $path endpoint insts launch
      # the launching register's twin only once no cell between is left
      set swappable {}
      foreach inst $insts {
        if {[slower_twin [[$inst getMaster] getName]] ne "NULL"} {
          lappend swappable $inst
        }
      }
      if {[llength $swappable] == 0} {
        set swappable [list $launch]
      }
      foreach inst $swappable {
        set master [$inst getMaster]
        set twin [slower_twin [$master getName]]
        if {$twin ne "NULL" && ![dict exists $undo [$inst getName]]} {
          dict set undo [$inst getName] [list $inst $master]
          $inst swapMaster $twin
          utl::info FLW 1000 "hold at $corner, $endpoint: [$inst getName] [$master getName] to [$twin getName]"
        }
      }
    }
    if {[dict size $undo] == 0} {
      utl::warn FLW 1001 "[llength $failing] register paths miss hold at $corner with no cell left to swap"
      break
    }
    set setup_after [setup_misses]
    if {$setup_after > $setup_before} {
      dict for {name change} $undo {
        lassign $change inst master
        $inst swapMaster $master
      }
      utl::warn FLW 1002 "round $round at $corner undone: $setup_after register paths miss setup after it, $setup_before before"
      break
    }
    incr hold_swaps [dict size $undo]
  }
  utl::info FLW 1003 "hold at $corner: [llength [failing_hold_paths $corner]] register paths miss after the swaps"
}
utl::info FLW 1004 "$hold_swaps cells swapped for hold"
incr swapped $hold_swaps

if {$swapped == 0} {
  utl::info FLW 964 "nothing swapped, the final database stays as it is"
  exit 0
}

# the same products as the flow's final stage
source [file join [file dirname [info script]] eco_write.tcl]
eco_write_final $block $::env(DESIGN_ODB)
