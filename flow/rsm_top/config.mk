export DESIGN_NAME = rsm_top
export DESIGN_NICKNAME = rsm_top
export PLATFORM = asap7

RSM_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
RSM_TOP_FLOW = $(RSM_ROOT)/flow/rsm_top

# sources
# only the top's own modules are read, and the partitions come in as black boxes from
# their Liberty views; a module missing here stops synthesis
RSM_TOP_MODULES = rsm_pkg rsm_top rsm_reset_control rsm_reset_sync rsm_sync rsm_record_input \
  rsm_distributor rsm_config_axil rsm_register_master rsm_block_registers rsm_report_output \
  rsm_channel_stage
RSM_TOP_RTL_DIR ?= $(RSM_ROOT)/rtl
RSM_TOP_RTL = $(foreach module,$(RSM_TOP_MODULES),$(RSM_TOP_RTL_DIR)/$(module).sv)
export VERILOG_FILES = $(RSM_TOP_RTL)
export SDC_FILE = $(RSM_ROOT)/constraints/rsm_top.sdc
export RSM_TOP_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# partition views
# The ci variant is synthesized before any partition is placed, so it keeps the
# partitions as black boxes with the ports of their RTL and reads no views. The
# front end still elaborates the partitions' RTL, which needs all of the design's
# files and the kit's Liberty of the memories inside. Its netlist serves the
# early sign-off run and is never placed.
ifeq ($(FLOW_VARIANT),ci)
RSM_DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(RSM_ROOT)/designs/rsm_top.json)
export VERILOG_FILES = $(addprefix $(RSM_ROOT)/,$(RSM_DESIGN_FILES))
export SYNTH_BLACKBOXES = rsm_tile rsm_reporter
export SYNTH_CANONICALIZE_TCL = $(RSM_ROOT)/flow/ci/blackbox_parameters.tcl
RSM_MEMORIES = fakeram_256x128 fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LIBS = $(foreach memory,$(RSM_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
else
RSM_TILE_VIEWS ?= $(RSM_ROOT)/build/flow/rsm_tile/views
RSM_REPORTER_VIEWS ?= $(RSM_ROOT)/build/flow/rsm_reporter/views
# the top reads run-time copies of the abstracts with their pin edges opened
# (trim_abstract.py), written by make abstracts-top
export ADDITIONAL_LEFS = $(RSM_ROOT)/build/flow/rsm_top/abstracts/rsm_tile.lef \
  $(RSM_ROOT)/build/flow/rsm_top/abstracts/rsm_reporter.lef
RSM_SLOW_VIEWS = $(RSM_TILE_VIEWS)/rsm_tile_slow.lib $(RSM_REPORTER_VIEWS)/rsm_reporter_slow.lib
RSM_FAST_VIEWS = $(RSM_TILE_VIEWS)/rsm_tile_fast.lib $(RSM_REPORTER_VIEWS)/rsm_reporter_fast.lib

export ADDITIONAL_LIBS = $(RSM_SLOW_VIEWS)

# the partitions' register means that the top's tree balances to (make means-top)
export RSM_MEAN_DIR = $(RSM_ROOT)/build/flow/rsm_top/means
endif

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RSM_SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RSM_FAST_VIEWS)
# the repair ECO times the typical corner as sign-off does
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RSM_TILE_VIEWS)/rsm_tile_typical.lib \
  $(RSM_REPORTER_VIEWS)/rsm_reporter_typical.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
# hierarchy kept so that the band regions can find every cell of a module by its instance name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# the die is the full rectangle of the L, from the tile's outline: two tiles wide (the
# second at least 40 nm further, on the 48 nm pin pitch) and three tiles, the 36 um
# band, a 12 um channel and the 2.16 um south strip high, rounded up to whole sites
# and rows (with 5 nm so that the last row fits);
# plan.tcl places the rest and checks it; the ci variant has no outline to read
ifneq ($(FLOW_VARIANT),ci)
RSM_TILE_SIZE = $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(RSM_TILE_VIEWS)/rsm_tile.lef)
RSM_DIE = $(shell echo $(RSM_TILE_SIZE) | awk '{ \
  w = (int(($$1 + 0.04) / 0.048 + 0.999999) * 0.048 + $$1); \
  h = 3 * $$2 + 36 + 12 + 2.16; \
  printf "%.3f %.3f", int(w / 0.054 + 0.999999) * 0.054 + 0.005, int(h / 0.27 + 0.999999) * 0.27 + 0.005 }')
# The die is the L itself: the rectangle less the host DMA quarter, whose inner
# corner is tile 3's west edge and the top of the notch band, 8 um above the
# reporter, which stands on the south strip, tile 3 and the channel, snapped
# down to the pin pitch. plan.tcl derives the same corner, and floorplan.tcl
# stops when the two differ.
RSM_REPORTER_SIZE = $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(RSM_REPORTER_VIEWS)/rsm_reporter.lef)
RSM_NOTCH = $(shell echo $(RSM_TILE_SIZE) $(RSM_REPORTER_SIZE) | awk '{ \
  printf "%.3f %.3f", int(($$1 + 0.04) / 0.048 + 0.999999) * 0.048, \
    int((2.16 + $$2 + 12) / 0.048 + 1e-6) * 0.048 + $$4 + 8 }')
RSM_OUTLINE = 0 0 $(word 1,$(RSM_DIE)) 0 $(word 1,$(RSM_DIE)) $(word 2,$(RSM_NOTCH)) \
  $(RSM_NOTCH) $(word 1,$(RSM_NOTCH)) $(word 2,$(RSM_DIE)) 0 $(word 2,$(RSM_DIE))
export DIE_AREA = $(RSM_OUTLINE)
export CORE_AREA = $(RSM_OUTLINE)
endif
export POST_FLOORPLAN_TCL = $(RSM_TOP_FLOW)/floorplan.tcl
# The pin placer stops on the L (a vector range check in its slot search), so
# pins.tcl places every pin. As the footprint script it also makes the place
# stage skip the pin placer.
export IO_CONSTRAINTS =
export FOOTPRINT_TCL = $(RSM_TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RSM_TOP_FLOW)/place_blocks.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.432
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(RSM_TOP_FLOW)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(RSM_TOP_FLOW)/global_place_done.tcl
export PRE_DETAIL_PLACE_TCL = $(RSM_TOP_FLOW)/detail_place_regions.tcl
export PLACE_DENSITY = 0.55
# The timing-driven placer's rebuffering stopped on a port buffer that stood next to
# its only load (RSZ-2008, wire step options empty), in virtual mode too. Placement
# is wire-driven, and the repairs after it time the paths.
export GPL_TIMING_DRIVEN = 0
# with the partitions' own views the placer diverged (GPL-0305) after its overflow had
# reached 0.3, in every mode tried; it stops there, and detailed placement takes up
# the rest, since the top's cells fill under a tenth of their strips
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -overflow 0.3
# detailed placement moves the band's groups into their regions, up to a tile's width
# away, and repair buffers over a partition up to half a tile into the band or a channel
export DETAIL_PLACEMENT_ARGS = -max_displacement {3500 300}
# the placement improver stops on any region (DPL-0400, and "bad optional access"
# with the regions emptied), so it is left out at this level
export ENABLE_DPO = 0

# clock tree
# cts_pre.tcl splits core_clk at its pin into the registers' branch, which the
# tree builder takes with cfg_clk, and the partitions' legs of repeaters;
# cts_post.tcl delays the early branches by the partitions' internal insertion,
# read from their timing models, and repairs timing at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RSM_TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(RSM_TOP_FLOW)/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -clk_nets {clknet_clkroot_registers cfg_clk} \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export TNS_END_PERCENT = 100
# 10 ps covers the step from placement estimates to routed wires; at 15 ps
# nearly every scan chain link took a hold buffer
export HOLD_SLACK_MARGIN = 10

# routing
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# global routing runs from flow/rsm_top/global_route.tcl (make grt-top)
# The router stops at the first iteration that ends with no marker: the base
# of the sixth routing run did so at its ninth. Fourteen were the limit while
# the south pins left about 770 markers that more iterations did not clear;
# with those fixed, the repair ECO's reroute of every net in the second whole
# run still stood at 34, 34, 3 and 3 markers in its last four iterations when
# the limit of fourteen ended it, so the limit is now forty. An iteration with
# a handful of markers reroutes only their neighbourhood and takes well under
# a minute.
export DETAILED_ROUTE_END_ITERATION = 40

# final
# the partitions' layouts are merged into the top's; a partition without its
# final layout is left empty in the top's GDS, which sign-off's layout checks
# then show. M8 and M9 get their resistance before the flow's own drop analysis
export PRE_FINAL_REPORT_TCL = $(RSM_TOP_FLOW)/final_layers.tcl
ifneq ($(FLOW_VARIANT),ci)
RSM_PARTITION_GDS = $(foreach block,rsm_tile rsm_reporter,$(RSM_ROOT)/build/flow/$(block)/results/asap7/$(block)/base/6_final.gds)
export ADDITIONAL_GDS = $(wildcard $(RSM_PARTITION_GDS))
RSM_MISSING_GDS = $(foreach block,rsm_tile rsm_reporter,$(if $(wildcard $(RSM_ROOT)/build/flow/$(block)/results/asap7/$(block)/base/6_final.gds),,$(block)))
export GDS_ALLOW_EMPTY = $(subst $() ,|,$(strip fake.* $(RSM_MISSING_GDS)))
endif

export NUM_CORES ?= 4
