include = ["signoff/rsm_top.limits.toml", "signoff/rsm_top.bumps.toml"]
design = "designs/rsm_top.json"
patience = 3

# revision B, taken by ECO (flow/rsm_top/eco_revb.tcl) on the final database
# of the signed-off base, the repair ECO's variant; base names its results,
# which a run may point elsewhere with -D
[vars]
variant = "revb"
base = "build/flow/rsm_top/results/asap7/rsm_top/repaired"
tile_views = "build/flow/rsm_tile/views"
tile_final = "build/flow/rsm_tile/results/asap7/rsm_tile/base"
reporter_views = "build/flow/rsm_reporter/views"
reporter_final = "build/flow/rsm_reporter/results/asap7/rsm_reporter/base"
abstracts = "build/flow/rsm_top/abstracts"

[files]
synth = "build/flow/rsm_top/results/asap7/rsm_top/$variant/1_2_yosys.v"
odb = "build/flow/rsm_top/results/asap7/rsm_top/$variant/6_final.odb"
gds = "build/flow/rsm_top/results/asap7/rsm_top/$variant/6_final.gds"

# the revision B SDC sets the record and report budgets and reads the base's
# for the rest: func holds scan_en and scan_mode at 0; shift holds scan_mode and
# the reset pins at 1 and times scan_en as an input
[[mode]]
name = "func"
sdc = ["constraints/rsm_top_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_top_revb.sdc"]

# partitions, from their own flows
[[macro]]
name = "rsm_tile"
lef = "$abstracts/rsm_tile.lef"
gds = "$tile_final/6_final.gds"
lib = { slow = "$tile_views/rsm_tile_slow.lib", typical = "$tile_views/rsm_tile_typical.lib", fast = "$tile_views/rsm_tile_fast.lib" }

[[macro]]
name = "rsm_reporter"
lef = "$abstracts/rsm_reporter.lef"
gds = "$reporter_final/6_final.gds"
lib = { slow = "$reporter_views/rsm_reporter_slow.lib", typical = "$reporter_views/rsm_reporter_typical.lib", fast = "$reporter_views/rsm_reporter_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's two chains are stitched after placement, and scan outputs are tied low in the RTL until then"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the port answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of both response codes is always 0 (Interface, AXI4-Lite port)"

[[allow]]
what = "constant_output"
names = [
  "rpt_data[12]", "rpt_data[13]", "rpt_data[14]", "rpt_data[15]", "rpt_data[16]", "rpt_data[17]", "rpt_data[18]", "rpt_data[19]",
  "rpt_data[20]", "rpt_data[21]", "rpt_data[22]", "rpt_data[23]", "rpt_data[24]", "rpt_data[25]", "rpt_data[26]", "rpt_data[27]",
]
reason = "bits 27 to 12 of both the match word and the end word are zero (Interface, Report stream)"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored (Interface, AXI4-Lite port)"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers in their own domains; where a synchronizer's output is used as data, one flop samples it (u_config_axil.core_down in the configuration domain, u_reset_control.partition_reset_n for the partitions' resets), so that every decision and the AXI4-Lite ready pins take the assertion from one flop as well as the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_axil.request", "u_register_master.acknowledge", "u_reset_control.reset_done"]
reason = "the register bus's four-phase request and acknowledge and the core reset's release each pass a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_config_axil.request_write", "u_config_axil.request_data", "u_config_axil.request_address"]
reason = "held by the configuration block from the request's rise until the acknowledge returns, and taken by the register master only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_master.response_data", "u_register_master.response_error"]
reason = "held by the register master while the acknowledge is high, and taken by the configuration block only on the synchronized acknowledge"

# The shift mode holds both reset pins at 1 by case analysis (the tester keeps
# them released through shift), so no reset crosses there and the shift mode
# has no reset entry: one that names them matches no crossing and fails.

# scan data has no functional budget in the specification; in func it is held to
# the record budget, which the SDC sets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Revision B budgets of the chip top's revised floorplan. The locked limits'
# rec_* and rpt_* entries come first and bind, so the sdc check holds these
# ports to 0.5 and 0.56 ns, not to the entries below. The SDC applies 0.685 ns
# to all of them, which the slack check times, and make check-revb-top times
# the same paths at 685 ps on its own.
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The ECO moves the report pins to the notch edge and may connect spare
# buffers between a report port and its base cell; nothing else may change.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["rpt_*"]
reason = "rpt_* are the report stream's pins, which revision B moves from the south edge to the notch edge. The ECO connects a spare cell only where a report port's path needs a buffer, and on the base of the second whole run it connected none, so no spare_* is excepted: a spare that a later ECO connects must be listed here with its reason"

# at most 3% of the top's own cells added or moved, counted against the base's
# placed cells (fill, decap and taps aside)
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
