# floorplan geometry, derived from the partitions' outlines
# hooks run inside a procedure, so every value is kept in the global namespace

set ::plan_db [ord::get_db]
set ::plan_block [ord::get_db_block]

proc plan_size {master_name} {
  set master [$::plan_db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "no view of $master_name is loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc plan_dbu {value} {
  return [ord::microns_to_dbu $value]
}

lassign [plan_size rsm_tile] ::tile_width ::tile_height
lassign [plan_size rsm_reporter] ::reporter_width ::reporter_height

# strips of the top's own logic
set ::band_height 36.0
set ::channel_height 12.0
set ::notch_height 8.0

# West leg, from the south edge: the top's strip, tile 2, band, tile 1,
# channel, tile 0. The axil_ and rpt_ pins on the south edge run north over
# tile 2 on M7, and the detailed router could only make the short jogs next
# to each pin on M6 inside the tile, across its supply straps. The strip
# gives the top rows and every routing layer under those pins.
set ::south_strip 2.16
set ::tile2_y $::south_strip
set ::band_y [expr {$::tile2_y + $::tile_height}]
set ::tile1_y [expr {$::band_y + $::band_height}]
set ::channel_y [expr {$::tile1_y + $::tile_height}]
set ::tile0_y [expr {$::channel_y + $::channel_height}]

# southeast leg: tile 3, channel, reporter flush with the east edge, notch band
# Tile 3 starts on the partitions' pin pitch (48 nm on M4 and M5), so its pins
# stay on the top's tracks, and at least 40 nm east of tile 2, since both draw
# their M6 straps to their outlines and M6 line ends need 40 nm.
set ::pin_pitch 0.048
set ::tile_gap 0.040
set ::east_x [expr {ceil(($::tile_width + $::tile_gap) / $::pin_pitch - 1e-6) * $::pin_pitch}]
set ::die_width [expr {$::east_x + $::tile_width}]
proc plan_snap_down {value} {
  return [expr {floor($value / $::pin_pitch + 1e-6) * $::pin_pitch}]
}
# The reporter stands as far east as the die allows, but no more than 12 um from
# tile 1's east edge: flush with the die's edge, the channel beside it was
# 12.036 um (the fourth top run), since tile 3 sets that edge.
set ::reporter_x [plan_snap_down [expr {min($::die_width - $::reporter_width, $::tile_width + 12.0)}]]
set ::reporter_y [plan_snap_down [expr {$::tile2_y + $::tile_height + $::channel_height}]]
set ::notch_y [expr {$::reporter_y + $::reporter_height}]
set ::dma_y [expr {$::notch_y + $::notch_height}]
set ::die_height [expr {$::tile0_y + $::tile_height}]

# outline check
set die [$::plan_block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
# the die is rounded up to whole sites and rows
set spare_x [expr {$die_x - $::die_width}]
set spare_y [expr {$die_y - $::die_height}]
if {$spare_x < 0 || $spare_x > 0.06 || $spare_y < 0 || $spare_y > 0.28} {
  utl::error FLW 902 "die is $die_x x $die_y um, the partitions need $::die_width x $::die_height um"
}
foreach {name width} [list "beside the reporter" [expr {$::reporter_x - $::tile_width}] \
                          "north of tile 3" [expr {$::reporter_y - $::tile2_y - $::tile_height}]] {
  if {$width < 0 || $width > 12.0} {
    utl::error FLW 903 "channel $name is $width um, allowed 0 to 12 um"
  }
}
