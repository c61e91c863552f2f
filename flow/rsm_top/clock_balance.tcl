source [file join [file dirname [info script]] plan.tcl]

# clock arrival of the top's registers against the partitions' own registers
# a partition's registers are clocked at its clock pin's arrival plus its
# internal insertion, which its timing model gives as min and max clock tree
# paths; the mean of the two stands for its registers' mean

# a view written from a database without a clock tree gives its unbuffered
# clock net as the longest path and none as the shortest; such a view cannot be
# balanced against, and a figure measured on the partition's own tree must be
# given instead (RSM_INSERTION_rsm_tile_slow and so on, in ps)
proc liberty_insertion {lib_file master corner} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 980 "no $type in $lib_file"
    }
    lappend values $value
  }
  if {[lindex $values 0] > 0} {
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  set name RSM_INSERTION_${master}_$corner
  if {![info exists ::env($name)]} {
    utl::error FLW 984 "$lib_file has no clock tree, and $name is not set"
  }
  utl::warn FLW 985 "$lib_file has no clock tree; taking $name, $::env($name) ps"
  return $::env($name)
}

# view file of each partition master for one corner, from the flow's lists
proc partition_libraries {corner} {
  set files {}
  set name [string toupper $corner]_LIB_FILES
  foreach lib $::env($name) {
    foreach master {rsm_tile rsm_reporter} {
      if {[string match "*/${master}_$corner.lib" $lib]} {
        dict set files $master $lib
      }
    }
  }
  return $files
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {rsm_tile rsm_reporter}} {
      lappend pins [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return $pins
}

# arrival without the derates: a session with both corners loaded gives the
# slow corner's late arrival as the maximum and the fast corner's early one as
# the minimum, and a session with one corner gives both of that corner
proc pin_arrival {pin corner} {
  if {$corner eq "slow"} {
    return [expr {[get_property $pin arrival_max_rise] / 1.05}]
  }
  return [expr {[get_property $pin arrival_min_rise] / 0.95}]
}

# mean clock arrival of the top's own registers of one clock, partitions aside,
# all of them or those north of the band (tile 0's channel stage) or south of it
proc register_mean {clock corner {part all}} {
  set sum 0.0
  set count 0
  set channel_y [ord::microns_to_dbu [expr {$::tile1_y + 1.0}]]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[$pin instance] cell] name] in {rsm_tile rsm_reporter}} {
      continue
    }
    if {$part ne "all"} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set north [expr {[lindex [$inst getLocation] 1] > $channel_y}]
      if {$north != ($part eq "channel")} {
        continue
      }
    }
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
    incr count
  }
  return [list [expr {$sum / $count}] $count]
}

# each partition's registers: its clock pin's arrival and its internal insertion
proc partition_arrivals {corner} {
  set insertion_of {}
  dict for {master lib} [partition_libraries $corner] {
    dict set insertion_of $master [liberty_insertion $lib $master $corner]
  }
  set arrivals {}
  foreach entry [partition_clock_pins] {
    lassign $entry name master
    set arrival [pin_arrival [get_pins $name/core_clk] $corner]
    dict set arrivals $name [list $arrival [dict get $insertion_of $master]]
  }
  return $arrivals
}

proc report_clock_balance {corner} {
  lassign [register_mean core_clk $corner] mean count
  puts [format "%s corner: top registers on core_clk, mean arrival %.1f ps over %d, without derates" $corner $mean $count]
  puts [format "%-12s %10s %10s %10s %10s" partition "pin ps" "inside ps" "regs ps" "vs top ps"]
  dict for {name entry} [partition_arrivals $corner] {
    lassign $entry arrival inside
    set registers [expr {$arrival + $inside}]
    puts [format "%-12s %10.1f %10.1f %10.1f %+10.1f" $name $arrival $inside $registers [expr {$registers - $mean}]]
  }
}
