# scan chains by location
set block [ord::get_db_block]
set chains 2
set band_height 5.4
set dbu [$block getDbUnitsPerMicron]

# The pin that a port really drives or reads, past a port buffer if any.
proc port_logic_pin {block port_name} {
  set port [$block findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      if {[$port getIoType] eq "INPUT"} {
        return [$inst findITerm Y]
      }
      return [$inst findITerm A]
    }
  }
  return $port
}

# flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 911 "only [llength $flops] scan flops"
}

# Split west and east at the median, then walk each half in bands from the
# south, turning at the end of every band.
set flops [lsort -real -index 1 $flops]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set banded {}
  foreach flop $members {
    lassign $flop inst x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend banded [list $inst $band $key]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -real -index 2 $banded]] {
    lappend order [lindex $flop 0]
  }

  # A chain must not end on the first stage of a synchronizer.
  set last [lindex $order end]
  if {[regexp {sync.*stage1} [$last getName]]} {
    set order [lreplace $order end end]
    set order [linsert $order end-1 $last]
  }

  # scan in, then each flop from the one before; a scan input that the port
  # buffering left bare gets a buffer, so that no flop hangs on the port
  set in_pin [port_logic_pin $block scan_in\[$chain\]]
  set source_net [$in_pin getNet]
  if {$in_pin eq [$block findBTerm scan_in\[$chain\]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$chain]
    [$buffer findITerm A] connect $source_net
    set source_net [odb::dbNet_create $block scan_in_net_$chain]
    [$buffer findITerm Y] connect $source_net
    set box [[lindex [$in_pin getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, [$box xMin]))}] \
      [expr {max([$core yMin], min([$core yMax] - $dbu, [$box yMin]))}]
    $buffer setPlacementStatus PLACED
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set source_net [$output getNet]
  }

  # The RTL ties scan_out low: move the port to the last flop and drop the
  # tie cell once it drives nothing.
  set out_pin [port_logic_pin $block scan_out\[$chain\]]
  set tie_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $source_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  # Where the port has no buffer of its own, it would share the last flop's
  # net with that flop's logic.
  if {$out_pin eq [$block findBTerm scan_out\[$chain\]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    $out_pin disconnect
    $out_pin connect $port_net
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [$out_pin getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $dbu, [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 912 "scan chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]"
}
