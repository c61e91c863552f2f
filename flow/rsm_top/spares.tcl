source [file join [file dirname [info script]] plan.tcl]

# spare cells for the revision B ECO
# clusters in the band's free strips and along the notch band, inputs tied low,
# outputs open; detailed placement spreads each cluster around its point
set spare_masters {
  BUFx4_ASAP7_75t_R 4
  BUFx2_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 1
}
set band_mid [expr {($::band_y + $::tile1_y) / 2}]
set notch_mid [expr {($::notch_y + $::dma_y) / 2}]
set sites {}
foreach x [list 3 [expr {0.335 * $::tile_width}] [expr {0.655 * $::tile_width}] [expr {0.985 * $::tile_width}]] {
  lappend sites $x $band_mid
}
foreach x {195 230 270 310 350} {
  lappend sites $x $notch_mid
}

set tie_master [$::plan_db findMaster TIELOx1_ASAP7_75t_R]
set count 0
set cluster 0
set spares {}
foreach {x y} $sites {
  set tie [odb::dbInst_create $::plan_block $tie_master spare_tie_$cluster]
  set tie_net [odb::dbNet_create $::plan_block spare_low_$cluster]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [plan_dbu $x] [plan_dbu $y]
  $tie setPlacementStatus PLACED
  foreach {master_name number} $spare_masters {
    set master [$::plan_db findMaster $master_name]
    for {set i 0} {$i < $number} {incr i} {
      set inst [odb::dbInst_create $::plan_block $master spare_${cluster}_$count]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setLocation [plan_dbu $x] [plan_dbu $y]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      incr count
    }
  }
  lappend spares $tie
  incr cluster
}

# supplies first: global_connect skips a cell once it is dont_touch
global_connect
foreach inst $spares {
  set_dont_touch [get_cells [$inst getName]]
}
utl::info FLW 930 "placed $count spare cells in $cluster clusters"
