FLOW_HOME ?= /opt/orfs/flow

# Every stage runs on eight threads unless a run names another count. The
# routers' results depend on the thread count, so a run at another count does
# not repeat them (the reporter's fourth routing run used four).
NUM_CORES ?= 8
BUILD = build/flow
PARTITIONS = rsm_tile rsm_reporter

# The platform overwrites DONT_USE_CELLS from a design's config, so the list
# goes on make's command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# a variant keeps its own databases beside the base flow's
VARIANT = base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	'DONT_USE_CELLS=$(DONT_USE)' $(ORFS_ARGS)
results = $(BUILD)/$(1)/results/asap7/$(1)/$(VARIANT)
orfs_variable = "$$($(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p')"

# the database that checks, views and early sign-off read
PLACED = 3_6_place_repair_timing
CHECKED = $(PLACED)

.PHONY: help ci-tile views
help:
	@echo "per block ($(PARTITIONS)):"
	@echo "  BLOCK-synth BLOCK-floorplan BLOCK-gp BLOCK-place   flow stages"
	@echo "  BLOCK-cts BLOCK-grt BLOCK-route BLOCK-final        clock tree, routing, fill, GDS"
	@echo "  BLOCK-checks BLOCK-check-floorplan BLOCK-early      checks on the placed database"
	@echo "  BLOCK-views                                         abstract LEF and Liberty per corner"
	@echo "  BLOCK-image BLOCK-report                            placement picture and figures"
	@echo "  BLOCK-picture                                       routed picture from the GDS"
	@echo "  BLOCK-eco-hold VARIANT=NAME FROM=NAME               hold ECO on a routed variant"
	@echo "  BLOCK-eco-vt                                        slew and setup ECO by threshold voltage on the final database"
	@echo "  BLOCK-eco-repair VARIANT=NAME FROM=NAME             slew, setup and hold ECO on a routed variant"
	@echo "  BLOCK-eco-slew                                      slew ECO on the final database, changed nets routed again"
	@echo "  BLOCK-clean-floorplan                               restart from the floorplan"
	@echo "ci-tile: the tile through global placement and its checks"
	@echo "handoff: hand-off views of every level (REVISION=base)"

# flow stages; each stage keeps its database, and make restarts from the
# first one that is out of date
%-synth:
	$(call orfs,$*) synth

%-floorplan:
	$(call orfs,$*) floorplan

%-gp:
	$(call orfs,$*) $(CURDIR)/$(call results,$*)/3_3_place_gp.odb

%-place:
	$(call orfs,$*) place place_repair_timing

%-cts:
	$(call orfs,$*) cts

%-grt:
	$(call orfs,$*) grt

%-route:
	$(call orfs,$*) route

%-final:
	$(call orfs,$*) finish

%-clean-floorplan:
	rm -f $(call results,$*)/2_* $(call results,$*)/3_*

# Hold ECO on a routed database (make rsm_tile-eco-hold VARIANT=eco FROM=base).
# The new variant starts from the routed database of FROM, and the flow's own
# detailed routing, fill, final report and GDS follow the ECO. The variant
# written must be a new one.
FROM = base
ECO_HOLD_MARGIN = 10
ECO_FILES = 1_2_yosys.v 5_route.odb 5_route.sdc
%-eco-hold: NUM_CORES = 4
%-eco-hold:
	test "$(VARIANT)" != base -a "$(VARIANT)" != "$(FROM)"
	mkdir -p $(call results,$*)
	cp -p $(addprefix $(BUILD)/$*/results/asap7/$*/$(FROM)/,$(ECO_FILES)) $(call results,$*)/
	cp -p $(call results,$*)/5_route.sdc $(call results,$*)/5_1_grt.sdc
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(call orfs,$*) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_1_eco_hold
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Repair ECO on a routed database (make rsm_top-eco-repair VARIANT=eco FROM=fix).
# Slew, capacitance, fanout, setup and hold are repaired at all three corners
# on extracted parasitics, and only new and changed cells are legalised. With
# ECO_REROUTE = all every signal wire is routed again from the kept guides.
ECO_SETUP_MARGIN = 10
ECO_SLEW_MARGIN = 20
ECO_DRIVER_MARGIN = 10
ECO_CAP_MARGIN = 20
ECO_LONG_WIRE = 100
ECO_GLOBAL_ROUTER = fastroute
ECO_REROUTE = all
# a level's clock trim after the reroute (none by default)
ECO_CLOCK_TRIM =
%-eco-repair:
	test "$(VARIANT)" != base -a "$(VARIANT)" != "$(FROM)"
	mkdir -p $(call results,$*)
	cp -p $(addprefix $(BUILD)/$*/results/asap7/$*/$(FROM)/,$(ECO_FILES)) $(call results,$*)/
	cp -p $(call results,$*)/5_route.sdc $(call results,$*)/5_1_grt.sdc
	ECO_GLOBAL_ROUTER=$(ECO_GLOBAL_ROUTER) ECO_REROUTE=$(ECO_REROUTE) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_DRIVER_MARGIN=$(ECO_DRIVER_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_LONG_WIRE=$(ECO_LONG_WIRE) \
	ECO_CLOCK_BEFORE=$(CURDIR)/$(call results,$*)/eco_clock_before.txt \
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=5_1_eco_repair
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route
	$(if $(ECO_CLOCK_TRIM),ECO_CLOCK_BEFORE=$(CURDIR)/$(call results,$*)/eco_clock_before.txt ECO_CLOCK_TRIM_ODB=5_route.odb \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/$(ECO_CLOCK_TRIM) RUN_LOG_NAME_STEM=5_4_clock_trim)
	$(call orfs,$*) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Slew and setup ECO by threshold voltage on a final database
# (flow/common/eco_vt.tcl), then its GDS again; a database with no pin over its
# slew limit and no register path short of setup stays as it is
%-eco-vt:
	ECO_VT_SLOW_LIB_FILES=$(call orfs_variable,$*,SLOW_LIB_FILES) \
	ECO_VT_FAST_LIB_FILES=$(call orfs_variable,$*,FAST_LIB_FILES) \
	ECO_VT_TYPICAL_LIB_FILES=$(call orfs_variable,$*,TYPICAL_LIB_FILES) \
	DESIGN_ODB=$(CURDIR)/$(call results,$*)/6_final.odb DESIGN_SPEF=$(CURDIR)/$(call results,$*)/6_final.spef \
	DESIGN_SDC=$(CURDIR)/constraints/$*.sdc \
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_2_eco_vt
	test $(call results,$*)/6_final.gds -nt $(call results,$*)/6_final.odb || $(call orfs,$*) do-gds

# Slew ECO on a final database (flow/common/eco_slew.tcl): each net with a pin
# within ECO_FINAL_SLEW_MARGIN percent of the slew limit at any corner gets a
# stronger driver or a buffer at its loads, and only the nets on the changed
# cells are routed again. The SPEF is then extracted again in a session of
# its own, and the threshold-voltage ECO, which reads it, follows with the GDS.
# Every other net keeps its wires, so the margin only covers the timer's
# differences from sign-off's extraction.
ECO_FINAL_SLEW_MARGIN = 2
# a buffer of the slew ECO takes at most this many loads, spread over at most
# this many um
ECO_SLEW_GROUP_LOADS = 12
ECO_SLEW_GROUP_UM = 30
%-eco-slew:
	ECO_SLEW_SLOW_LIB_FILES=$(call orfs_variable,$*,SLOW_LIB_FILES) \
	ECO_SLEW_FAST_LIB_FILES=$(call orfs_variable,$*,FAST_LIB_FILES) \
	ECO_SLEW_TYPICAL_LIB_FILES=$(call orfs_variable,$*,TYPICAL_LIB_FILES) \
	DESIGN_ODB=$(CURDIR)/$(call results,$*)/6_final.odb DESIGN_SPEF=$(CURDIR)/$(call results,$*)/6_final.spef \
	DESIGN_SDC=$(CURDIR)/constraints/$*.sdc ECO_FINAL_SLEW_MARGIN=$(ECO_FINAL_SLEW_MARGIN) \
	ECO_SLEW_GROUP_LOADS=$(ECO_SLEW_GROUP_LOADS) ECO_SLEW_GROUP_UM=$(ECO_SLEW_GROUP_UM) \
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=6_3_eco_slew
	test $(call results,$*)/6_final.spef -nt $(call results,$*)/6_final.odb || \
	DESIGN_ODB=$(call results,$*)/6_final.odb NETLIST=$(call results,$*)/6_3_eco_slew.v \
	SPEF=$(call results,$*)/6_final.spef LIB_FILES=$(call orfs_variable,$*,SLOW_LIB_FILES) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/$*/6_3_eco_slew_spef.log scripts/write_parasitics.tcl
	$(MAKE) $*-eco-vt

# checks on a placed database
%-checks:
	DESIGN_ODB=$(call results,$*)/$(CHECKED).odb \
	DESIGN_SDC=constraints/$*.sdc \
	SLOW_LIB_FILES=$(call orfs_variable,$*,SLOW_LIB_FILES) \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/$*/checks.log flow/common/checks.tcl

%-check-floorplan:
	DESIGN_ODB=$(call results,$*)/$(CHECKED).odb \
	MAX_ROUTING_LAYER=$(call orfs_variable,$*,MAX_ROUTING_LAYER) \
	MACRO_ROWS_HALO_X=$(call orfs_variable,$*,MACRO_ROWS_HALO_X) \
	openroad -exit -no_init -log $(BUILD)/$*/check_floorplan.log scripts/check_floorplan.tcl

%-report:
	DESIGN_ODB=$(call results,$*)/$(CHECKED).odb DESIGN_SDC=constraints/$*.sdc \
	SLOW_LIB_FILES=$(call orfs_variable,$*,SLOW_LIB_FILES) \
	FAST_LIB_FILES=$(call orfs_variable,$*,FAST_LIB_FILES) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/$*/report_placed.log flow/common/report_placed.tcl

%-early:
	signoff run signoff/$*.toml --early $(call results,$*)/$(PLACED).odb

# views for the top from the routed database: abstract LEF and one Liberty
# model per corner, each corner in a session of its own
FINAL = 6_final
%-views:
	$(MAKE) $*-final
	$(MAKE) $*-eco-vt
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEWS_WITHOUT_DRIVER=1 \
	  VIEW_LIB_FILES="$$($(call orfs,$*) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  DESIGN_ODB=$(call results,$*)/$(FINAL).odb \
	  DESIGN_SDC=constraints/$*.sdc \
	  VIEW_DIR=$(BUILD)/$*/views \
	  openroad -exit -no_init -log $(BUILD)/$*/views_$$corner.log flow/common/views.tcl || exit 1; \
	done

views: $(addsuffix -views,$(PARTITIONS))

# IR feed points of a partition for its sign-off configuration, where the
# top's M7 straps (flow/rsm_top/pdn.tcl) cross the block's M6 straps
IR_M7_rsm_tile = 20 10 0.544
IR_M7_rsm_reporter = 2.5 2 0.544
%-ir-sources:
	DESIGN_ODB=$(call results,$*)/$(FINAL).odb \
	IR_M7_PITCH=$(word 1,$(IR_M7_$*)) IR_M7_OFFSET=$(word 2,$(IR_M7_$*)) IR_M7_WIDTH=$(word 3,$(IR_M7_$*)) \
	IR_SOURCES_FILE=$(BUILD)/$*/ir_sources.toml \
	openroad -exit -no_init -log $(BUILD)/$*/ir_sources.log scripts/ir_sources.tcl
	cat $(BUILD)/$*/ir_sources.toml

# a small placement picture for the run records
%-image:
	DESIGN_ODB=$(call results,$*)/$(CHECKED).odb BOXES_FILE=$(BUILD)/$*/$(CHECKED).boxes \
	openroad -exit -no_init -log $(BUILD)/$*/write_boxes.log flow/common/write_boxes.tcl
	$(PYTHON_EXE) flow/common/layout_image.py $(BUILD)/$*/$(CHECKED).boxes $(BUILD)/$*/$(CHECKED).png

# a picture of a routed level from its GDS, the top's with its partitions merged
%-picture:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PYTHON_EXE) flow/common/gds_image.py $(call results,$*)/6_final.gds $(BUILD)/$*/6_final_gds.png

# CI: the tile through global placement, then its checks on that database.
# To stay within CI's time, its own variant loads the slow corner only and
# places without the timing and routability modes. The checks judge
# constraints, macros, supplies, the floorplan and the chains, which neither
# changes.
ci-tile:
	$(MAKE) rsm_tile-gp VARIANT=ci ORFS_ARGS="CORNERS=slow GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"
	$(MAKE) rsm_tile-checks VARIANT=ci CHECKED=3_3_place_gp
	$(MAKE) rsm_tile-check-floorplan VARIANT=ci CHECKED=3_3_place_gp

# other levels' targets, in flow/LEVEL/LEVEL.mk
include $(filter-out %/config.mk flow/common/%,$(wildcard flow/*/*.mk))
