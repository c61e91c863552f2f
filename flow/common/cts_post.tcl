set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again now. SDC_FILE is no longer set at this stage.
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances the memory buffers among themselves, on a tree of
# their own that reached the memories 32 to 43 ps ahead of the registers in
# the reporter. Each memory that is more than 10 ps early gets one more
# buffer ahead of its pin, measured again after each round.
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match fake* [[[$pin instance] cell] name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

for {set round 0} {$round < 3} {incr round} {
  set mean [register_mean]
  set early {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match fake* [[[$pin instance] cell] name]] && [get_property $pin arrival_max_rise] < $mean - 10.0} {
      lappend early $pin
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach pin $early {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -buffer_name clkbuf_memory_delay -net_name clknet_memory_delay
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 975 "round $round: [llength $early] memory clocks more than 10 ps ahead of the registers' mean of [format %.1f $mean] ps"
}

source $::env(FLOW_DIR)/common/clock_report.tcl

repair_timing_helper -setup

# Hold delay on the state loop's own nets would come straight off the loop's
# setup slack. Hold repair is kept to the short legs ahead of the select by
# marking every net that is both behind a loop memory's read data and ahead
# of its address pins, the address nets included. A loop memory is one whose
# read data reach its own address pins.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

proc pin_nets {memories pattern} {
  set nets {}
  foreach inst $memories {
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc nets_behind {nets} {
  set behind {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $behind $net]} {
      continue
    }
    dict set behind $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $behind
}

set loop_memories {}
set behind {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set reached [nets_behind [pin_nets [list $inst] rd_out*]]
  foreach net [pin_nets [list $inst] addr_in*] {
    if {[dict exists $reached $net]} {
      lappend loop_memories $inst
      set behind [dict merge $behind $reached]
      break
    }
  }
}

set ::loop_nets {}
set seen {}
set pending [pin_nets $loop_memories addr_in*]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  if {[dict exists $seen $net] || ![dict exists $behind $net]} {
    continue
  }
  dict set seen $net 1
  lappend ::loop_nets $net
  set driver [net_driver $net]
  if {$driver ne "" && ![is_register [$driver getInst]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
foreach net $::loop_nets {
  $net setDoNotTouch 1
}
# the same pins as timing objects, for the loop's slack before and after
set loop_names {}
foreach inst $loop_memories {
  dict set loop_names [string map {\\ {}} [$inst getName]] 1
}
set ::loop_read_pins {}
set ::loop_address_pins {}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  if {![dict exists $loop_names [string map {\\ {}} [get_full_name $cell]]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {[string match rd_out* $port]} {
      lappend ::loop_read_pins $pin
    } elseif {[string match addr_in* $port]} {
      lappend ::loop_address_pins $pin
    }
  }
}
utl::info FLW 973 "[llength $loop_memories] loop memories, [llength $::loop_nets] state loop nets kept from hold repair"

puts "before hold repair"
source $::env(FLOW_DIR)/common/hold_report.tcl
repair_timing_helper -hold
puts "after hold repair"
source $::env(FLOW_DIR)/common/hold_report.tcl

detailed_placement
check_placement -verbose
global_connect
