# the metal-only form of STATUS bit 2 on release 1.0, kept as a record: it runs
# at commit f32e17b with eco/eco1.mk (Design plan, Spare cells), and neither make
# signoff nor CI runs it

include = ["signoff/rsm_top.limits.toml", "signoff/rsm_top.bumps.toml"]
design = "designs/rsm_top_eco1.json"
patience = 3

# release 1.1's change on the base revision, taken in metal
# (flow/rsm_top/eco_status.tcl) on the final database of the signed-off base,
# the repair ECO's variant, which base names; the design reads the patched
# RTL and bench that make eco1-sources writes
[vars]
variant = "eco1"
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

# one SDC for both modes, which holds scan_en and scan_mode by case analysis
[[mode]]
name = "func"
sdc = ["constraints/rsm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_top.sdc"]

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
reason = "both resets assert asynchronously and are released through two-flop synchronizers in their own domains"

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode takes every reset straight from its pin in test, so the synchronizers are bypassed by design"

# scan data has no functional budget in the specification; in func it is held to
# the record budget, which the SDC sets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The change connects four spares that the base placed and takes
# reg_rdata[2]'s next state from the last of them; nothing else may change.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["spare_2_32", "spare_2_35", "spare_2_36", "spare_2_38", "u_block_registers.reg_rdata[2]$_SDFF_PN0_", "u_block_registers.reg_rdata[2]"]
reason = "a metal-only functional change: no cell is added, removed, moved or resized, and no clock cell or net changes. The four spares of cluster 2 (INVx2, NAND2x1, NOR2x1, AO22x1) are taken off their tie net and connected, and reg_rdata[2] takes its next state from the AO22, which adds the STATUS read's report stall to the base's records term (STATUS bit 2, REPORT_STALL)"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
