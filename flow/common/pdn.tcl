# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under the rows, M5 straps up and M6 straps across. The
# block's supply pins are its M6 straps, where the top lands its M7 straps.
# A block with dense memories widens M6 (PDN_M6_WIDTH), which carries each
# memory's current sideways to the nearest M7 feed and gave most of its drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Their supply pins are M4 bars, reached from the M5 straps above. Where a
# memory is narrower than two strap pitches it sits under one M5 strap per
# net, so such a block gives its memories straps of their own
# (PDN_MEMORY_M5_PITCH) and a halo no wider than the rows', since a wider one
# drops the via stacks of the rails that run under it.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $::env(PDN_MEMORY_HALO)]
if {$::env(PDN_MEMORY_M5_PITCH) > 0} {
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MEMORY_M5_PITCH) \
    -offset [expr {$::env(PDN_MEMORY_M5_PITCH) / 2}]
  add_pdn_connect -grid memories -layers {M5 M6}
}
add_pdn_connect -grid memories -layers {M4 M5}
