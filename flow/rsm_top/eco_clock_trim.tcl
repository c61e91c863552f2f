# Clock trim after the repair ECO's reroute (make rsm_top-eco-repair).
#
# The repair ECO times hold and setup against the routed base's clock wires,
# and its full reroute then routes the clock nets again: in the top's fourth
# run the channel stage's registers came 35 ps earlier and the band's 6 ps,
# which left eight hold paths from the channel stage into the register master
# 30.6 ps short and the channel stage's port register 78.4 ps before the mean
# (runs/rsm_top_route4.rst). The branches' balance is restored here by
# threshold voltage alone: each branch of the tree (the band's registers, the
# channel stage's, each partition's clock pin) has a chain of BUFx4 delay
# buffers from the tree stage (cts_post.tcl), and a chain buffer swapped to its
# RVT twin is later, to its SLVT twin earlier. The twins share the footprint
# and pins, so no wire moves.
#
# Each branch's shift is its clock pins' mean arrival now less that on the
# routed base, which eco_repair.tcl wrote before the reroute (ECO_CLOCK_BEFORE),
# averaged over the slow and the fast corner. The branches are brought to
# their median shift, one buffer at a time, while each swap brings the branch
# closer. Reads and writes the routed database that ECO_CLOCK_TRIM_ODB names
# in the results folder (5_route.odb, so that the fill, the final report and
# revision B, which starts from this database, all carry the trim).
set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set before_file $::env(ECO_CLOCK_BEFORE)
if {![file exists $before_file]} {
  utl::error FLW 943 "no clock arrivals of the routed base ($before_file)"
}
set trim_odb $::env(RESULTS_DIR)/$::env(ECO_CLOCK_TRIM_ODB)
read_db $trim_odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] plan.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. common extracted_wires.tcl]
read_extracted_wires $::env(OBJECTS_DIR)/eco_clock_trim.spef $corners

# the routed base's arrivals: pin, latest (slow) and earliest (fast) rise
set before {}
set channel [open $before_file]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
    utl::error FLW 944 "$before_file: unparsed line '$line'"
  }
  dict set before [lindex $line 0] [lrange $line 1 2]
}
close $channel
if {[dict size $before] == 0} {
  utl::error FLW 945 "$before_file holds no arrival"
}

# branch of each clock pin on core_clk: a partition's clock pin, or a top
# register in the band (south of tile 1) or in the channel stage (north of it)
set channel_y [plan_dbu [expr {$::tile1_y + 1.0}]]
set members {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {$master in {rsm_tile rsm_reporter}} {
    set branch [$inst getName]
  } elseif {[lindex [$inst getLocation] 1] > $channel_y} {
    set branch channel
  } else {
    set branch registers
  }
  if {![dict exists $before $name]} {
    utl::error FLW 946 "clock pin $name has no arrival on the routed base"
  }
  dict lappend members $branch $pin
}

# mean shift of a branch against the base, slow and fast, and their average
proc branch_shift {branch} {
  set slow 0.0
  set fast 0.0
  set pins [dict get $::members $branch]
  foreach pin $pins {
    lassign [dict get $::before [get_full_name $pin]] late early
    set slow [expr {$slow + [get_property $pin arrival_max_rise] - $late}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise] - $early}]
  }
  set count [llength $pins]
  return [list [expr {$slow / $count}] [expr {$fast / $count}] [expr {($slow + $fast) / 2.0 / $count}]]
}

proc report_shifts {stage} {
  dict for {branch pins} $::members {
    lassign [branch_shift $branch] slow fast mean
    utl::info FLW 947 [format "%-22s %-10s %4d clock pins, shift from the base %+6.1f ps slow, %+6.1f ps fast" \
      $stage $branch [llength $pins] $slow $fast]
  }
}

# worst slack at a corner
proc worst_slack {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc report_slacks {stage} {
  foreach corner $::corners {
    utl::info FLW 948 [format "%-22s %-8s setup %8s ps, hold %8s ps" $stage $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}

report_shifts "before the trim"
report_slacks "before the trim"

# the median shift at each corner is the target; a branch's error is the larger
# of its two distances from it, since a swap moves the slow corner about four
# times as far as the fast one
set slow_shifts {}
set fast_shifts {}
dict for {branch pins} $members {
  lassign [branch_shift $branch] slow fast
  lappend slow_shifts $slow
  lappend fast_shifts $fast
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set ::target_slow [median $slow_shifts]
set ::target_fast [median $fast_shifts]
utl::info FLW 949 [format "branches trimmed to the median shift, %+.1f ps slow, %+.1f ps fast" $::target_slow $::target_fast]
proc branch_error {branch} {
  lassign [branch_shift $branch] slow fast
  set slow_error [expr {$slow - $::target_slow}]
  set fast_error [expr {$fast - $::target_fast}]
  set sign [expr {$slow_error + $fast_error < 0 ? -1 : 1}]
  return [expr {$sign * max(abs($slow_error), abs($fast_error))}]
}

# the chain of a branch, as the tree stage named it
proc chain_of {branch} {
  set chain {}
  foreach inst [$::block getInsts] {
    if {[string match "clkdelay_${branch}_*" [$inst getName]]} {
      lappend chain $inst
    }
  }
  return $chain
}
proc twin {master flavor} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavor" name
  return $name
}

set swaps 0
dict for {branch pins} $members {
  set error [branch_error $branch]
  foreach inst [chain_of $branch] {
    if {abs($error) <= 2.0} {
      break
    }
    set master [[$inst getMaster] getName]
    # early branch: slower twin; late branch: faster twin
    set flavor [expr {$error < 0 ? "R" : "SL"}]
    set name [twin $master $flavor]
    if {$name eq $master} {
      continue
    }
    replace_cell [$inst getName] $name
    set new_error [branch_error $branch]
    if {abs($new_error) >= abs($error)} {
      replace_cell [$inst getName] $master
      break
    }
    utl::info FLW 934 [format "%-10s %s to %s, error %+.1f to %+.1f ps" \
      $branch [$inst getName] $name $error $new_error]
    set error $new_error
    incr swaps
  }
}
utl::info FLW 935 "$swaps chain buffers swapped"

report_shifts "after the trim"
report_slacks "after the trim"

# The extraction drops the router's patches from the database that it reads
# (sign-off then found thousands of corner spacing markers on a database
# written after it), so the swaps are made on a copy of the routed database
# read afresh, and only that copy is written.
if {$swaps > 0} {
  set fresh [odb::dbDatabase_create]
  odb::read_db $fresh $trim_odb
  set fresh_block [[$fresh getChip] getBlock]
  foreach inst [$block getInsts] {
    if {[string match "clkdelay_*" [$inst getName]]} {
      set copy [$fresh_block findInst [$inst getName]]
      set master [$fresh findMaster [[$inst getMaster] getName]]
      if {$copy eq "NULL" || $master eq "NULL"} {
        utl::error FLW 936 "[$inst getName] or its master is missing from the fresh copy of $trim_odb"
      }
      if {[[$copy getMaster] getName] ne [$master getName]} {
        $copy swapMaster $master
      }
    }
  }
  odb::write_db $fresh $trim_odb
  utl::info FLW 937 "$trim_odb written with the swaps"
} else {
  utl::info FLW 937 "$trim_odb left as it is"
}
