source [file join [file dirname [info script]] plan.tcl]

# die outline
# the die is the L from config.mk, and its inner corner must stand where the
# partitions leave the host DMA quarter
set notch_x [plan_dbu $::east_x]
set notch_y [plan_dbu $::dma_y]
set points [[$::plan_block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point x] [$point y]]
}
# the polygon comes back closed, its first corner repeated
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
if {[llength $corners] != 6 || [lsearch -exact $corners [list $notch_x $notch_y]] < 0} {
  utl::error FLW 904 "die outline is not the L with its inner corner at $::east_x $::dma_y um: $corners"
}

# rows end at the partitions' east edge
# the die is rounded up to whole sites, and the sliver beyond the partitions is left without rows
# and beside the reporter at its east edge, which stands up to 84 nm short of
# the die's edge (plan.tcl), so that no row or rail is left in that sliver
set die_end [plan_dbu $::die_width]
set reporter_end [plan_dbu [expr {$::reporter_x + $::reporter_width}]]
set reporter_y0 [plan_dbu $::reporter_y]
set reporter_y1 [plan_dbu $::notch_y]
set cut 0
foreach row [$::plan_block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $notch_y && [$box xMax] > $notch_x} {
    utl::error FLW 905 "row [$row getName] reaches into the host DMA quarter"
  }
  set east_end $die_end
  if {[$box yMax] > $reporter_y0 && [$box yMin] < $reporter_y1} {
    set east_end $reporter_end
  }
  if {[$box xMax] <= $east_end} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($east_end - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $::plan_block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
  incr cut
}
utl::info FLW 910 "cut $cut rows back to the partitions' east edge"

# the south strip holds no rows, since it carries only the south pins' wires
set strip_top [plan_dbu $::south_strip]
foreach row [$::plan_block getRows] {
  if {[[$row getBBox] yMax] <= $strip_top} {
    odb::dbRow_destroy $row
  }
}

# no wire of this block in the quarter
# the detailed router takes the bounding box as its die, so every layer stays closed there
set quarter_x2 [plan_dbu $::die_width]
set quarter_y2 [plan_dbu $::die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $::plan_block [[$::plan_db getTech] findLayer $layer] $notch_x $notch_y $quarter_x2 $quarter_y2
}

source [file join [file dirname [info script]] scan_swap.tcl]
