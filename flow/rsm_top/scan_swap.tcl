# scan flops
# the top's flops go to scan flops in place; the reset synchronizers keep their
# asynchronous flops, which have no scan twin in this kit, and stay off the chains
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# any other flop left over would drop out of the chains unnoticed
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    continue
  }
  if {[string match DFFASRHQN* $master_name] && [regexp {reset} $name]} {
    incr kept
    continue
  }
  utl::error FLW 960 "$name ($master_name) has no scan twin"
}
utl::info FLW 961 "swapped $swapped flops to scan flops, kept $kept reset synchronizer flops"
