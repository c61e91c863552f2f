# port buffers at their pins
# The global placer pulls a port's buffer toward its logic, up to 128 um from
# the pin in the reporter, and the port's driver then drives that wire, which
# no repair sees. Each buffer goes back to its pin, and design repair then
# buffers the wire behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, [$box yMin]))}]
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 985 "$moved port buffers moved to their pins"
