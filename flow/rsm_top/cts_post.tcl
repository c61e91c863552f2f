source [file join [file dirname [info script]] clock_balance.tcl]

# port budgets count from the mean arrival of the built tree, so the constraints
# are read again now; SDC_FILE is no longer set at this stage
set ::clock_tree_built 1
read_sdc $::env(RSM_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branch balance
# a partition clocks its registers later than its clock pin by its own
# insertion, which its timing model gives; every branch that arrives early (the
# top's registers or a partition's leg) gets a chain of buffers ahead of its
# first buffer, so that all of them reach their registers with the latest
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::delay_chains {}

proc build_chain {iterm count tag} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  set chain {}
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $::delay_master clkdelay_${tag}_$i]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_delay_${tag}_$i]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  $iterm connect $net
  return $chain
}

proc remove_chain {iterm chain} {
  set feed [[[lindex $chain 0] findITerm A] getNet]
  $iterm disconnect
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $iterm connect $feed
}

# branch name to the input pin where its chain goes
set ::branch_roots [dict create registers [[$block findInst clkroot_registers] findITerm A] \
  channel [[$block findInst clkleg_channel_0] findITerm A]]
foreach entry [partition_clock_pins] {
  set name [lindex $entry 0]
  dict set ::branch_roots $name [[$block findInst clkleg_${name}_0] findITerm A]
}

proc set_chain {branch count} {
  set root [dict get $::branch_roots $branch]
  if {[dict exists $::delay_chains $branch]} {
    remove_chain $root [dict get $::delay_chains $branch]
    dict unset ::delay_chains $branch
  }
  if {$count > 0} {
    dict set ::delay_chains $branch [build_chain $root $count $branch]
  }
}

# arrival of each branch's registers, the partitions' through their models;
# the branches are balanced at the fast corner, where hold between the levels
# is decided, and the slow corner is reported beside it
set ::balance_corner fast
proc branch_arrivals {} {
  estimate_parasitics -placement
  report_clock_balance slow
  report_clock_balance $::balance_corner
  set arrivals [dict create registers [lindex [register_mean core_clk $::balance_corner band] 0] \
    channel [lindex [register_mean core_clk $::balance_corner channel] 0]]
  dict for {name entry} [partition_arrivals $::balance_corner] {
    lassign $entry arrival inside
    dict set arrivals $name [expr {$arrival + $inside}]
  }
  return $arrivals
}

proc latest {arrivals} {
  return [tcl::mathfunc::max {*}[dict values $arrivals]]
}

# a trial chain of four on every early branch gives each its delay a buffer;
# every chain is then set to the length that the latest branch asks for, and
# set again from the new arrivals, since the chains load the legs they join
set trial 4
set before [branch_arrivals]
set target [latest $before]
set steps {}
set counts {}
dict for {branch arrival} $before {
  dict set counts $branch 0
  if {$target - $arrival > 5.0} {
    set_chain $branch $trial
    dict set counts $branch $trial
  }
}
set after [branch_arrivals]
set measured {}
dict for {branch count} $counts {
  if {$count > 0} {
    dict set steps $branch [expr {max(1.0, ([dict get $after $branch] - [dict get $before $branch]) / $count)}]
    lappend measured [dict get $steps $branch]
  }
}
set typical_step [expr {[llength $measured] ? [tcl::mathop::+ {*}$measured] / [llength $measured] : 15.0}]
set arrivals $after
for {set round 0} {$round < 4} {incr round} {
  set target [latest $arrivals]
  set changed 0
  dict for {branch arrival} $arrivals {
    set step [expr {[dict exists $steps $branch] ? [dict get $steps $branch] : $typical_step}]
    set count [expr {max(0, [dict get $counts $branch] + int(round(($target - $arrival) / $step)))}]
    if {$count != [dict get $counts $branch]} {
      dict set counts $branch $count
      set_chain $branch $count
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  set arrivals [branch_arrivals]
}
dict for {branch arrival} $arrivals {
  set count [expr {[dict exists $counts $branch] ? [dict get $counts $branch] : 0}]
  utl::info FLW 982 [format "%-12s %3d delay buffers, registers at %.1f ps at the %s corner" $branch $count $arrival $::balance_corner]
}

detailed_placement
global_connect
estimate_parasitics -placement

# timing, then hold at both corners; hold repair may add a buffer on most
# scan chain links, more than its default share of the design
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_connect
