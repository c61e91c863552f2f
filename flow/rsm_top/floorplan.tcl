source [file join [file dirname [info script]] plan.tcl]

# host DMA quarter
set dma_x1 [plan_dbu $::east_x]
set dma_y1 [plan_dbu $::dma_y]
set dma_x2 [plan_dbu $::die_width]
set dma_y2 [plan_dbu $::die_height]

# rows end at the partitions' east edge, and rows in the quarter at the west leg
# the die is rounded up to whole sites, and the sliver beyond the partitions is left without rows
set east_end [plan_dbu $::die_width]
set cut 0
foreach row [$::plan_block getRows] {
  set box [$row getBBox]
  set limit [expr {[$box yMax] > $dma_y1 ? $dma_x1 : $east_end}]
  if {[$box xMax] <= $limit} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($limit - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $::plan_block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
  incr cut
}
utl::info FLW 910 "cut $cut rows back to the outline"

# no cell and no wire of this block in the quarter
odb::dbBlockage_create $::plan_block $dma_x1 $dma_y1 $dma_x2 $dma_y2
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $::plan_block [[$::plan_db getTech] findLayer $layer] $dma_x1 $dma_y1 $dma_x2 $dma_y2
}

source [file join [file dirname [info script]] scan_swap.tcl]
