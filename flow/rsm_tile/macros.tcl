source $::env(FLOW_DIR)/common/macros.tcl

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

set bank_width 16.72
set bank_height 84.0
set list_height 42.0
set pointer_height 21.6
set loop_channel 30.0

# Five BUFx2 (0.073 um2 each) for each of a bank's 138 inputs need 50 um2
# beside its 84 um pin edge. A 1.08 um strip gives 91 um2, so hold repair
# can fill it at 55%.
set row_halo $::env(MACRO_ROWS_HALO_X)
set hold_room 1.08

# Memories of one lane, found by master and told apart by the lane number in
# their instance names. Bank A holds the low nibble of each next state.
proc lane_of {inst} {
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    utl::error FLW 931 "[$inst getName]: no lane number in the name"
  }
  return $lane
}
# Cells reached from the macros' pins that match a pattern, forward through
# logic up to the next flop or backward up to the last one. Flops at the end
# of the cone are included.
proc cone {macros pattern direction} {
  set found {}
  set pending {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $found $inst]} {
        continue
      }
      dict set found $inst 1
      if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
      }
      foreach next [$inst getITerms] {
        set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set banks [macros_of_master fakeram_256x128]
set lists [macros_of_master fakeram_256x64]
set pointers [macros_of_master fakeram7_128x64]
if {[llength $banks] != 4 || [llength $lists] != 2 || [llength $pointers] != 2} {
  utl::error FLW 932 "expected 4 banks, 2 lists and 2 pointer tables"
}

# Lane 0 takes the west half and lane 1 the east half, mirrored. Bank A
# stands against the side edge and bank B across the loop channel from it,
# pins facing. The list and pointer tables stand beside bank B with their
# pins toward the middle of the tile, where the report stages sit.
foreach lane {0 1} {
  foreach inst $banks {
    if {[lane_of $inst] == $lane} {
      if {[string match *low* [$inst getName]]} {
        set bank_a $inst
      } else {
        set bank_b $inst
      }
    }
  }
  foreach inst $lists {
    if {[lane_of $inst] == $lane} {
      set list_table $inst
    }
  }
  foreach inst $pointers {
    if {[lane_of $inst] == $lane} {
      set pointer_table $inst
    }
  }

  set bank_y [expr {$core_north - $bank_height}]
  set list_y [expr {$core_north - $list_height}]
  set pointer_y [expr {$list_y - $pointer_height - $::env(TILE_MEMORY_GAP)}]
  if {$lane == 0} {
    macro_place $bank_a $core_west $bank_y MY
    set channel_west [lindex [macro_edges $bank_a] 2]
    macro_place $bank_b [expr {$channel_west + $loop_channel}] $bank_y R0 up
    set column_x [lindex [macro_edges $bank_b] 2]
    macro_place $list_table $column_x $list_y MY up
    macro_place $pointer_table $column_x $pointer_y MY up
  } else {
    macro_place $bank_a [expr {$core_east - $bank_width}] $bank_y R0
    set channel_east [lindex [macro_edges $bank_a] 0]
    macro_place $bank_b [expr {$channel_east - $loop_channel - $bank_width}] $bank_y MY
    set column_x [expr {[lindex [macro_edges $bank_b] 0] - $bank_width}]
    macro_place $list_table $column_x $list_y R0
    macro_place $pointer_table $column_x $pointer_y R0
  }
  foreach inst [list $bank_a $bank_b $list_table $pointer_table] {
    macro_pin_keepout $inst $row_halo $hold_room
  }

  # The lane's next-state select and state registers go into its loop
  # channel: the cells both behind the banks' read data and ahead of their
  # address pins. Other cells may share the channel, and the region guides
  # only the global placer.
  set behind {}
  foreach inst [cone [list $bank_a $bank_b] rd_out* forward] {
    dict set behind $inst 1
  }
  set loop_insts {}
  foreach inst [cone [list $bank_a $bank_b] addr_in* backward] {
    if {[dict exists $behind $inst] || [string match *u_loop* [$inst getName]]} {
      lappend loop_insts $inst
    }
  }
  set channel_edges [lsort -real [list [lindex [macro_edges $bank_a] 0] [lindex [macro_edges $bank_a] 2] \
    [lindex [macro_edges $bank_b] 0] [lindex [macro_edges $bank_b] 2]]]
  set region [odb::dbRegion_create [ord::get_db_block] lane${lane}_loop]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int([lindex $channel_edges 1] * $dbu)}] [expr {int($bank_y * $dbu)}] \
    [expr {int([lindex $channel_edges 2] * $dbu)}] [expr {int($core_north * $dbu)}]
  set group [odb::dbGroup_create $region lane${lane}_loop]
  foreach inst $loop_insts {
    $group addInst $inst
  }
  utl::info FLW 933 "lane $lane: [llength $loop_insts] loop cells kept in the channel"
}
