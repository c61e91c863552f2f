# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# rails and the M5/M6 mesh feed the band and the channels, M7 reaches down to the
# partitions' M6 pins, and M8/M9 carry the mesh fed from the bumps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand half a pitch off the partitions' grid, since at 0.3 um a
# pair fell in the opened strip along the reporter's west pins (x 200.0 to
# 200.5), where the router's vias to those pins then met them (550 markers).
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.700
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# one strap per net every 40 um on M7 leaves the layer to signals crossing the tiles
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# via spacing above M6 needs explicit cut pitches in this kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their power pins are their M6 straps, fed from M7 straps every 20 um per net
# over the tiles, and every 2.5 um over the reporter, which draws the most
# current per area; there the outer straps stand 2 um inside its edges, next to
# its end memories. Straps twice as wide at 5 um had the same drop, but the
# deck allows M7 at most 0.64 um wide (49 M7.W.2 markers in the third top run). The M8 pitch is halved for the same reason. With
# the reporter's drop analysed by path, 2.2% of its 6.2% lay in the M8 straps
# and 2.3% in the M7 straps over it (run record Top drop by layer, and a denser
# upper grid).
define_pdn_grid -name tiles -macro -cells rsm_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.512 -pitch 20.0 -offset 10.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

define_pdn_grid -name reporter -macro -cells rsm_reporter -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid reporter -layer M7 -width 0.544 -spacing 0.512 -pitch 2.5 -offset 2.0
add_pdn_connect -grid reporter -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid reporter -layers {M7 M8}
