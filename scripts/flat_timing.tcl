# Flat timing of rsm_top with the partitions' own netlists and parasitics, at
# one corner. Run in sta from the project's root by scripts/flat_timing,
# which sets the FLAT_ variables below.
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set failures {}
set partitions {u_tile0 rsm_tile u_tile1 rsm_tile u_tile2 rsm_tile u_tile3 rsm_tile u_reporter rsm_reporter}

# A driver with loads but no parasitics is timed with its pin loads alone.
# A few are allowed for nets without a routed wire, such as a port tied in
# a netlist, though the first runs left none.
set max_unannotated 10

proc fail {message} {
  lappend ::failures $message
  puts "flat_timing: $message"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# netlists
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
foreach level {rsm_tile rsm_reporter rsm_top} {
  read_verilog $::env(FLAT_NETLIST_$level)
}
# a module that no netlist defines leaves the design unlinked
if {[catch {link_design -no_black_boxes rsm_top} message] || [catch {get_cells u_*}]} {
  puts "flat_timing: FAIL, rsm_top is not linked, see the warnings before this line"
  exit 1
}

# Every leaf must be a library cell, and every partition a netlist of its
# own, or its paths would go untimed.
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $inst liberty_cell] eq ""} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells are not linked to a library cell, first [lindex $unlinked 0]"
}
foreach {name module} $partitions {
  set inst [get_cells -quiet $name]
  if {$inst eq "" || ![get_property $inst is_hierarchical] || [get_property $inst ref_name] ne $module} {
    fail "$name is not a netlist of $module"
  }
}
puts "flat_timing: $leaves leaf cells"

# Parasitics, the top's file first. A partition's file joins each of its port
# nets to the top's network of that net, and reading the top's file after it
# would replace the joined networks with the top's part alone.
read_spef $::env(FLAT_SPEF_rsm_top)
foreach {name module} $partitions {
  read_spef -path $name $::env(FLAT_SPEF_$module)
}

# constraints
# The top's SDC derates every cell by 5%, since no arc of the partitions'
# views runs through a memory. In the flat netlist the memories, which have
# typical views only, take the partitions' 10% by library cell here.
# The SDC's port budgets count from the clock pin nearest the mean arrival at
# the registers (sign-off's at_mean_arrival). Sign-off times the top with the
# partitions as macros and leaves their registers out of that mean; here they
# are flat, and their 28,000 registers pulled the mean 18 ps early at FF in
# the third whole run, which read hold on the record input's port paths
# 18 ps worse than sign-off's budget does (-4.6 ps against +1.0). While the
# SDC is read, the register list that the mean is taken over is the top's own
# registers, as at sign-off.
rename ::sta::all_registers ::sta::all_registers_flat
set ::top_registers_only 0
proc ::sta::all_registers {args} {
  set registers [::sta::all_registers_flat {*}$args]
  if {!$::top_registers_only || [lsearch -exact $args -clock_pins] < 0} {
    return $registers
  }
  set own {}
  foreach pin $registers {
    set name [get_full_name $pin]
    set inside 0
    foreach {partition module} $::partitions {
      if {[string match "$partition/*" $name]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend own $pin
    }
  }
  if {[llength $own] == 0} {
    fail "no register of the top's own among [llength $registers] clock pins"
  }
  return $own
}
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
set ::top_registers_only 1
read_sdc constraints/rsm_top.sdc
set ::top_registers_only 0
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# Every register and memory clock pin must see both edges of its clock.
# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1, so a mode that held scan_en at 1 would leave the
# registers behind the gates untimed; the SDC's shift mode leaves it free.
set clock_pins [all_registers -clock_pins]
set unclocked_pins {}
foreach pin $clock_pins {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked_pins [get_full_name $pin]
      break
    }
  }
}
puts "flat_timing: [llength $clock_pins] register clock pins, [llength $unclocked_pins] without both clock edges"
if {[llength $clock_pins] == 0 || [llength $unclocked_pins] > 0} {
  fail "[llength $unclocked_pins] of [llength $clock_pins] register clock pins miss a clock edge, first [lindex $unclocked_pins 0]"
}

# Annotation. A driver whose output has no load (a spare cell, a dummy load
# of the clock tree) needs no parasitics and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$section eq "unannotated" && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2)} {
    continue
  }
  lappend unannotated $name
}
puts "flat_timing: [llength $unannotated] drivers with loads are not or partly annotated (at most $max_unannotated)"
if {[llength $unannotated] > $max_unannotated} {
  fail "[llength $unannotated] drivers are not annotated, more than $max_unannotated, first [lindex $unannotated 0]"
}
set file [open $report.unannotated w]
puts $file $annotation
close $file

# slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "flat_timing: %s corner, %s mode, setup %s ps (TNS %s), hold %s ps (TNS %s)" \
  $corner $::env(FLAT_MODE) [ps $setup] [ps $setup_tns] [ps $hold] [ps $hold_tns]]
if {$setup < 0} {
  fail "setup slack [ps $setup] ps"
}
if {$hold < 0} {
  fail "hold slack [ps $hold] ps"
}

# scan_en in shift
# the enable is timed like every input there, so each scan flop's SE pin and
# each clock gate's test enable must have a timed path from it
if {$::env(FLAT_MODE) eq "shift"} {
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  foreach {kind cells} [list "scan flop SE pins" $flops "clock gate test enables" $gates] {
    set pins [get_pins -of_objects $cells -filter "name == SE"]
    set figures {}
    foreach delay {max min} {
      set path [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay -group_path_count 1]
      if {[llength $path] == 0} {
        fail "no $delay path from scan_en to the [llength $pins] $kind"
        continue
      }
      lappend figures "[expr {$delay eq "max" ? "setup" : "hold"}] [format %.1f [get_property [lindex $path 0] slack]] ps"
    }
    puts "flat_timing: scan_en to [llength $pins] $kind, [join $figures {, }]"
  }
}

# worst paths, the check that binds at this corner first
set checks {max min}
if {$corner eq "fast"} {
  set checks {min max}
}
set fields {slew cap input_pins fanout}
report_checks -path_delay [lindex $checks 0] -format full_clock_expanded -fields $fields -digits 1
report_checks -path_delay [lindex $checks 0] -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 1 > $report
report_checks -path_delay [lindex $checks 1] -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Clock arrival at the register and memory clock pins of each level, which
# no level's own run sees across the boundary.
puts [format "%-10s %-10s %7s %8s %8s %8s %8s" clock level pins "min ps" "mean ps" "max ps" "spread"]
foreach clock [all_clocks] {
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set level [lindex [split $name /] 0]
    if {[lsearch -exact $partitions $level] < 0} {
      set level rsm_top
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      dict lappend arrivals $level $arrival
    } else {
      dict lappend unclocked $level $name
    }
  }
  dict for {level values} $arrivals {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "%-10s %-10s %7d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $level [llength $values] \
      $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
  }
  dict for {level names} $unclocked {
    puts "flat_timing: [llength $names] clock pins of $level get no [get_name $clock] edge, first [lindex $names 0]"
  }
}

if {[llength $failures]} {
  puts "flat_timing: FAIL at the $corner corner, [llength $failures] findings"
  exit 1
}
puts "flat_timing: PASS at the $corner corner"
