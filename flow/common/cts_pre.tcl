# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5. Estimate it as M5 for the tree builder and the repairs.
set_wire_rc -clock -layer M5

# Each memory clock pin gets a buffer of its own beside it, whose input the
# tree builder balances with the registers' clock pins. Left bare, the pins
# would get a macro tree of their own, clocked well ahead of the registers,
# and a pin hung on a leaf of the register tree after it is built loads that
# leaf like fifty flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock_net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net

    # outside the pin edge, level with the pin
    lassign [$iterm getAvgXY] - pin_x pin_y
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - 2 * $dbu - [$buffer_master getWidth]}]
    } else {
      set x [expr {[$box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
utl::info FLW 971 "$count memory clock buffers added"
detailed_placement
