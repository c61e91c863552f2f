# the platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021); these are the extraction rules' figures, and no signal runs there
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# spare cells are dont_touch, which global_connect skips, so their supplies are
# joined here once more
set spares [get_cells spare_*]
unset_dont_touch $spares
global_connect
set_dont_touch $spares
