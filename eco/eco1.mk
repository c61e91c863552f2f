# Release 1.1's change, STATUS bit 2 REPORT_STALL, taken in metal on both
# revisions of the release 1.0 top. The RTL and bench now carry the change
# (its patches in eco/ are applied there), and the top is laid out with it, so
# the root Makefile no longer includes this file. It runs as it stands, with
# the scripts that it names, at commit f32e17b, where it was
# flow/rsm_top/eco1.mk.
ECO1_SOURCES = build/eco1
ECO1_RTL_PATCH = eco/status_stall_rtl.patch
ECO1_TB_PATCH = eco/status_stall_tb.patch

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)/patched

# a copy of rtl/ and tb/ with the patches applied; patch fails on a hunk
# that does not apply, and so does this rule
$(ECO1_SOURCES)/patched: $(ECO1_RTL_PATCH) $(wildcard $(ECO1_TB_PATCH)) $(wildcard rtl/*.sv) tb/rsm_tb.sv
	rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb $@
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	cd $(ECO1_SOURCES) && patch -p1 --forward --no-backup-if-mismatch <$(CURDIR)/$(ECO1_RTL_PATCH)
	test ! -e $(ECO1_TB_PATCH) || { cd $(ECO1_SOURCES) && patch -p1 --forward --no-backup-if-mismatch <$(CURDIR)/$(ECO1_TB_PATCH); }
	touch $@

# the patched RTL synthesized as the base was; sign-off proves each ECO
# revision's netlist against it
ECO1_SYNTH = eco1_synth
ECO1_NETLIST = $(BUILD)/rsm_top/results/asap7/rsm_top/$(ECO1_SYNTH)/1_2_yosys.v
$(ECO1_NETLIST): $(ECO1_SOURCES)/patched
	$(MAKE) rsm_top-synth VARIANT=$(ECO1_SYNTH) ORFS_ARGS="RSM_TOP_RTL_DIR=$(CURDIR)/$(ECO1_SOURCES)/rtl"

# The change on a signed-off revision's final database
# (flow/rsm_top/eco_status.tcl), then its routing and the flow's fill, final
# report and GDS. Arguments: the revision's variant and its SDC.
define eco1_top
	mkdir -p $(RSM_TOP_RESULTS)
	cp -p $(ECO1_NETLIST) $(RSM_TOP_RESULTS)/1_2_yosys.v
	cp -p $(BUILD)/rsm_top/results/asap7/rsm_top/$(1)/5_route.sdc $(RSM_TOP_RESULTS)/
	cp -p $(BUILD)/rsm_top/results/asap7/rsm_top/$(1)/6_final.odb $(RSM_TOP_RESULTS)/5_route.odb
	ECO_STATUS_SPEF=$(CURDIR)/$(BUILD)/rsm_top/results/asap7/rsm_top/$(1)/6_final.spef \
	$(call orfs,rsm_top) SDC_FILE=$(2) run RUN_SCRIPT=$(CURDIR)/flow/rsm_top/eco_status.tcl RUN_LOG_NAME_STEM=5_1_eco_status
endef

# The change's nets routed with every other wire held and off the tracks
# beside the clock wires (ECO_ROUTE_CLOCK_KEEPOUT, eco_revb_route.tcl), and
# the flow's stages after it.
define eco1_route
	$(call held_wire_rounds,$(1),$(ECO1_ROUNDS))
	$(call orfs,rsm_top) SDC_FILE=$(1) do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endef

ECO1 = eco1
REVB_ECO1 = revb_eco1
ECO1_THREADS = 7
ECO1_CLOCK_KEEPOUT = M2
# the hold slack at FF on the ECO's global route under which a path's clock
# nets are kept clear
ECO1_HOLD_MARGIN = 20
# A marker of the routing check against a held net becomes a blockage of the
# next round (ECO_ROUTE_MARKER_BLOCKS, eco_revb_check.tcl), and each round can
# add more in the register master's crowded region.
ECO1_ROUNDS = 8
ECO1_TARGETS = eco1-top eco1-revb-top eco1-route-top eco1-revb-route-top
.PHONY: $(ECO1_TARGETS)
eco1-top eco1-route-top: VARIANT = $(ECO1)
eco1-revb-top eco1-revb-route-top: VARIANT = $(REVB_ECO1)
$(ECO1_TARGETS): NUM_CORES = $(ECO1_THREADS)
$(ECO1_TARGETS): export ECO_ROUTE_CLOCK_KEEPOUT = $(ECO1_CLOCK_KEEPOUT)
$(ECO1_TARGETS): export ECO_STATUS_HOLD_MARGIN = $(ECO1_HOLD_MARGIN)
$(ECO1_TARGETS): export ECO_ROUTE_MARKER_BLOCKS = 1
eco1-top: $(ECO1_NETLIST)
	$(call eco1_top,$(REPAIRED),$(CURDIR)/constraints/rsm_top.sdc)
	$(call eco1_route,$(CURDIR)/constraints/rsm_top.sdc)
eco1-revb-top: $(ECO1_NETLIST)
	$(call eco1_top,$(REVB),$(RSM_REVB_SDC))
	$(call eco1_route,$(RSM_REVB_SDC))
eco1-route-top:
	$(call eco1_route,$(CURDIR)/constraints/rsm_top.sdc)
eco1-revb-route-top:
	$(call eco1_route,$(RSM_REVB_SDC))

# the ECO revisions' hand-off views: their own top databases, constraints and
# budgets, and the base's partitions
.PHONY: handoff-eco1 handoff-revb-eco1
handoff-eco1:
	$(MAKE) --no-print-directory handoff REVISION=$(ECO1) \
	  HANDOFF_FINAL_rsm_top=$(BUILD)/rsm_top/results/asap7/rsm_top/$(ECO1) \
	  HANDOFF_SDC_rsm_top=constraints/rsm_top.sdc HANDOFF_BUDGETS=$(BUILD)/rsm_top/budgets_$(ECO1)
handoff-revb-eco1:
	$(MAKE) --no-print-directory handoff REVISION=$(REVB_ECO1) \
	  HANDOFF_FINAL_rsm_top=$(BUILD)/rsm_top/results/asap7/rsm_top/$(REVB_ECO1) \
	  HANDOFF_SDC_rsm_top=constraints/rsm_top_revb.sdc HANDOFF_BUDGETS=$(BUILD)/rsm_top/budgets_$(REVB_ECO1)

# The change adds no cycle on any port path: the release 1.0 runs of
# sign-off's gatesim step give the same port digests on the revision's final
# netlist before and after it. The ECO revisions' own run of the new bit is
# not compared.
.PHONY: check-eco1-latency check-revb-eco1-latency
check-eco1-latency:
	python3 scripts/check_revb_latency.py build/signoff/rsm_top/gatesim/final build/signoff/rsm_top_eco1/gatesim/final
check-revb-eco1-latency:
	python3 scripts/check_revb_latency.py build/signoff/rsm_top_revb/gatesim/final build/signoff/rsm_top_revb_eco1/gatesim/final

# No wire of the change on the track beside a wire of the clock nets that the
# ECO kept clear, on the layers that the routing session keeps clear
# (scripts/clock_neighbours.tcl), on the final database of VARIANT
.PHONY: check-clock-neighbours
check-clock-neighbours:
	mkdir -p $(CHECKS_BUILD)
	cat $(RSM_TOP_RESULTS)/5_1_eco_revb_nets.txt $(wildcard $(RSM_TOP_RESULTS)/5_2_eco_revb_extra.txt) \
	  > $(CHECKS_BUILD)/$(VARIANT)_routed_nets.txt
	DESIGN_ODB=$(RSM_TOP_RESULTS)/6_final.odb NETS_FILE=$(CHECKS_BUILD)/$(VARIANT)_routed_nets.txt LOWEST_LAYER=$(ECO1_CLOCK_KEEPOUT) \
	CLOCK_NETS=$(RSM_TOP_RESULTS)/5_1_eco_clock_nets.txt \
	openroad -exit -no_init -log $(CHECKS_BUILD)/$(VARIANT)_clock_neighbours.log scripts/clock_neighbours.tcl
