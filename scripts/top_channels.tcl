# Width of every channel between two partitions of the top, against the
# specification's 12 um for plain channels. Run in openroad with DESIGN_ODB
# set. Two partitions face each other across a channel when their outlines
# overlap along it and no third partition stands between them.
if {![info exists ::env(DESIGN_ODB)] || ![file exists $::env(DESIGN_ODB)]} {
  puts "top_channels: FAIL, no database [expr {[info exists ::env(DESIGN_ODB)] ? $::env(DESIGN_ODB) : {}}]"
  exit 1
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit 12.0
set partition_count 5

# the band between tiles 2 and 1 holds the top's own logic, so it is no plain channel
set bands {{u_tile2 u_tile1}}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != $partition_count} {
  puts "top_channels: FAIL, [llength $partitions] partitions placed, not $partition_count"
  exit 1
}

proc between {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set failed 0
puts [format "%-12s %-12s %-10s %9s  %s" from to direction "width um" kind]
foreach first $partitions {
  set a [$first getBBox]
  foreach second $partitions {
    set b [$second getBBox]
    if {$first eq $second} {
      continue
    }
    # second east of first, or north of it
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set y2 [expr {min([$a yMax], [$b yMax])}]
    set x1 [expr {max([$a xMin], [$b xMin])}]
    set x2 [expr {min([$a xMax], [$b xMax])}]
    if {$y2 > $y1 && [$b xMin] >= [$a xMax]} {
      set direction east
      set gap [list [$a xMax] $y1 [$b xMin] $y2]
    } elseif {$x2 > $x1 && [$b yMin] >= [$a yMax]} {
      set direction north
      set gap [list $x1 [$a yMax] $x2 [$b yMin]]
    } else {
      continue
    }
    set blocked 0
    foreach other $partitions {
      if {$other ne $first && $other ne $second && [between [$other getBBox] {*}$gap]} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    lassign $gap x1 y1 x2 y2
    set width [expr {($direction eq "east" ? $x2 - $x1 : $y2 - $y1) / $dbu}]
    set names [list [$first getName] [$second getName]]
    if {$names in $bands || [lreverse $names] in $bands} {
      set kind band
    } elseif {$width < 0.1} {
      set kind abutted
    } elseif {$width <= $limit} {
      set kind "plain channel"
    } else {
      set kind "plain channel, wider than $limit um"
      set failed 1
    }
    puts [format "%-12s %-12s %-10s %9.3f  %s" {*}$names $direction $width $kind]
  }
}

if {$failed} {
  puts "top_channels: FAIL"
  exit 1
}
puts "top_channels: PASS, every plain channel at most $limit um"
