# top level, included by the root Makefile after its orfs and results macros;
# its picture comes from rsm_top-image CHECKED=3_6_place_repair_timing

RSM_TOP_RESULTS = $(call results,rsm_top)
RSM_TOP_PLACED = $(RSM_TOP_RESULTS)/3_6_place_repair_timing.odb
RSM_TOP_FINAL = $(RSM_TOP_RESULTS)/6_final.odb
RSM_TILE_VIEWS ?= $(CURDIR)/$(BUILD)/rsm_tile/views
RSM_REPORTER_VIEWS ?= $(CURDIR)/$(BUILD)/rsm_reporter/views
RSM_TOP_ABSTRACTS = $(BUILD)/rsm_top/abstracts
RSM_TOP_VIEWS = $(RSM_TOP_ABSTRACTS)/rsm_tile.lef $(RSM_TOP_ABSTRACTS)/rsm_reporter.lef

# Each partition's register mean after its clock pin, from its routed database
# and one corner a session: the arrival that the top's tree balances to and that
# the port budgets count from.
RSM_MEANS = $(BUILD)/rsm_top/means
RSM_MEAN_FILES = $(foreach block,rsm_tile rsm_reporter,$(foreach corner,slow fast,$(RSM_MEANS)/$(block)_$(corner).mean))
mean_libs = $(call orfs_variable,$(1),$(if $(filter slow,$(2)),SLOW,FAST)_LIB_FILES)
define register_mean
	mkdir -p $(RSM_MEANS)
	BUDGET_LIB_FILES=$(call mean_libs,$(1),$(2)) BUDGET_CORNER=$(2) \
	BUDGET_ODB=$(3)/6_final.odb BUDGET_SPEF=$(3)/6_final.spef BUDGET_SDC=constraints/$(1).sdc \
	BUDGET_OUT=$(RSM_MEANS)/$(1)_$(2).mean \
	openroad -exit -no_init -threads 2 -no_splash -log $(RSM_MEANS)/$(1)_$(2).log flow/rsm_top/register_mean.tcl
endef
RSM_TILE_FINAL ?= $(BUILD)/rsm_tile/results/asap7/rsm_tile/base
RSM_REPORTER_FINAL ?= $(BUILD)/rsm_reporter/results/asap7/rsm_reporter/base
$(RSM_MEANS)/rsm_tile_%.mean: $(RSM_TILE_FINAL)/6_final.odb flow/rsm_top/register_mean.tcl constraints/rsm_tile.sdc
	$(call register_mean,rsm_tile,$*,$(RSM_TILE_FINAL))
$(RSM_MEANS)/rsm_reporter_%.mean: $(RSM_REPORTER_FINAL)/6_final.odb flow/rsm_top/register_mean.tcl constraints/rsm_reporter.sdc
	$(call register_mean,rsm_reporter,$*,$(RSM_REPORTER_FINAL))
means-top: $(RSM_MEAN_FILES)

.PHONY: means-top abstracts-top place-top cts-top grt-top route-top final-top repair-top early-top check-revb-top clock-balance-top check-slew-top check-slew-bad

$(BUILD)/rsm_tile/views/rsm_tile.lef:
	$(MAKE) rsm_tile-views

$(BUILD)/rsm_reporter/views/rsm_reporter.lef:
	$(MAKE) rsm_reporter-views

# the partitions' abstracts with their pin edges opened for the top's router,
# and the partitions' own shapes in the opened strips written back from their
# routed databases (pins' wires as pin shapes, all else as obstructions)
$(RSM_TOP_ABSTRACTS)/rsm_tile.shapes: $(RSM_TILE_FINAL)/6_final.odb flow/rsm_top/strip_shapes.py
	mkdir -p $(@D)
	openroad -python -exit -no_init flow/rsm_top/strip_shapes.py $< 1.0 $@

$(RSM_TOP_ABSTRACTS)/rsm_reporter.shapes: $(RSM_REPORTER_FINAL)/6_final.odb flow/rsm_top/strip_shapes.py
	mkdir -p $(@D)
	openroad -python -exit -no_init flow/rsm_top/strip_shapes.py $< 1.0 $@

$(RSM_TOP_ABSTRACTS)/rsm_tile.lef: $(RSM_TILE_VIEWS)/rsm_tile.lef $(RSM_TOP_ABSTRACTS)/rsm_tile.shapes flow/rsm_top/trim_abstract.py
	python3 flow/rsm_top/trim_abstract.py $< $@ --shapes $(word 2,$^)

$(RSM_TOP_ABSTRACTS)/rsm_reporter.lef: $(RSM_REPORTER_VIEWS)/rsm_reporter.lef $(RSM_TOP_ABSTRACTS)/rsm_reporter.shapes flow/rsm_top/trim_abstract.py
	python3 flow/rsm_top/trim_abstract.py $< $@ --shapes $(word 2,$^)

abstracts-top: $(RSM_TOP_VIEWS) $(RSM_MEAN_FILES)

# synthesis through global, timing-driven and detailed placement and the repair
# after it, with a database after each stage
place-top: $(RSM_TOP_VIEWS) $(RSM_MEAN_FILES)
	$(call orfs,rsm_top) place place_repair_timing

# clock tree with the partitions balanced, then global and detailed routing,
# fill, the final database and its GDS; each stage restarts from the last one
# that is up to date
cts-top: $(RSM_TOP_VIEWS) $(RSM_MEAN_FILES)
	$(call orfs,rsm_top) cts

# global routing by the top's own script, which accepts the router's overflow
# over the partitions (see the script); the flow's later stages take its database
grt-top: $(RSM_TOP_VIEWS) $(RSM_MEAN_FILES)
	$(call orfs,rsm_top) cts
	test $(RSM_TOP_RESULTS)/5_1_grt.odb -nt $(RSM_TOP_RESULTS)/4_cts.odb || \
	$(call orfs,rsm_top) run RUN_SCRIPT=$(CURDIR)/flow/rsm_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

route-top: grt-top
	$(call orfs,rsm_top) route

# the top is built once both partitions are, mostly alone on the machine, so
# it takes 14 threads as its repair does (the seventh whole run on)
final-top: NUM_CORES = 14
final-top: grt-top
	$(call orfs,rsm_top) finish

# The top's signed-off database is the repair ECO on its routed base (slew,
# capacitance, setup and hold at every corner; flow/common/eco_repair.tcl),
# run again whenever the base's final database is newer.
REPAIRED = repaired
RSM_TOP_REPAIRED = $(BUILD)/rsm_top/results/asap7/rsm_top/$(REPAIRED)
# The slew ECO by threshold voltage follows (flow/common/eco_vt.tcl, RVT
# drivers to LVT at the top, which loads no SLVT): it took the fifth run's
# pins over the slew limit at SS from 45 to 31 without moving a wire. It also
# swaps the cells of register paths that miss setup on the routed wires, which
# the repair ECO meets only on estimates before its reroute (runs/signoff_run1.rst).
# The slew ECO on the final database follows (flow/common/eco_slew.tcl): the
# repair ECO's reroute of every signal net left 36 pins over the limit at SS
# in the third whole run, on five nets that it had timed under the limit, and
# this stage mends them with only their own nets routed again.
# Routing depends on the thread count, so the ECOs run at the counts that
# made the signed-off database of the third whole run: the repair ECO and its
# threshold-voltage ECO at 14 threads, the slew ECO at 12 (runs/signoff_run3.rst).
# The machine needs 14 cores for them.
# The slew ECO reads its pins before it routes, and its own routing can put
# new pins over: the grouped slew ECO of 75fbd12 left 9 pins over at SS on
# the eighth run's repaired base, on a scan-enable net whose wires it routed
# again around an upsized flop and on the loads of an SDFHx1 flop whose
# inverter it upsized. So the slew ECO runs again on its own result, until
# a pass finds nothing to mend (FLW-1011) or ECO_SLEW_PASSES passes in all
# have run, and the stage then fails unless the last threshold-voltage ECO
# leaves no pin over the limit at any corner (scripts/check_eco_slew.py).
# A pass that finds nothing reads the database and leaves it as it is.
REPAIR_THREADS = 14
SLEW_THREADS = 12
ECO_SLEW_PASSES = 4
RSM_TOP_REPAIRED_LOGS = $(BUILD)/rsm_top/logs/asap7/rsm_top/$(REPAIRED)
repair-top: final-top
	test $(RSM_TOP_REPAIRED)/6_final.gds -nt $(RSM_TOP_RESULTS)/6_final.odb || \
	{ $(MAKE) rsm_top-eco-repair VARIANT=$(REPAIRED) FROM=base NUM_CORES=$(REPAIR_THREADS) && \
	  $(MAKE) rsm_top-eco-vt VARIANT=$(REPAIRED) NUM_CORES=$(REPAIR_THREADS) && \
	  $(MAKE) rsm_top-eco-slew VARIANT=$(REPAIRED) NUM_CORES=$(SLEW_THREADS); }
	for pass in $(shell seq 2 $(ECO_SLEW_PASSES)); do \
	  grep -q "FLW-1011" $(RSM_TOP_REPAIRED_LOGS)/6_3_eco_slew.log && break; \
	  cp -p $(RSM_TOP_REPAIRED_LOGS)/6_3_eco_slew.log $(RSM_TOP_REPAIRED_LOGS)/6_3_eco_slew_pass$$((pass - 1)).log; \
	  echo "slew ECO pass $$pass"; \
	  $(MAKE) rsm_top-eco-slew VARIANT=$(REPAIRED) NUM_CORES=$(SLEW_THREADS) || exit 1; \
	done
	$(MAKE) check-slew-top

# pins over the slew limit after the top's repair (see repair-top)
check-slew-top:
	python3 scripts/check_eco_slew.py $(RSM_TOP_REPAIRED_LOGS)/6_2_eco_vt.log

# the same check must fail on a log with pins over
check-slew-bad:
	status=0; python3 scripts/check_eco_slew.py tests/cases/eco_vt_slew_over.log || status=$$?; test $$status -eq 1
	@echo "check-slew-bad: PASS, the check failed on a log with 9 pins over"

early-top: place-top
	signoff run signoff/rsm_top.toml --early $(RSM_TOP_PLACED)

# Revision B by ECO on the final database of the signed-off base
# (flow/rsm_top/eco_revb.tcl), which carries the base's threshold-voltage swaps
# and stands as the variant's routed database. The report pins move to the notch edge, a spare
# buffer is connected where a report port path misses the 685 ps budget by
# ECO_REVB_SLACK_MARGIN on estimated wires, the changed nets are routed again
# in a session of their own around the base's wires, which are held
# (flow/rsm_top/eco_revb_route.tcl), their wires are encoded into the ECO's
# database (flow/rsm_top/eco_revb_splice.tcl), the router's checker reads the
# result and sends a held net with a marker against a routed net to the next
# of at most three rounds (flow/rsm_top/eco_revb_check.tcl), and the flow's
# fill, final report and GDS follow. The variant's stages read the revision B SDC.
REVB = revb
REVB_FROM = $(REPAIRED)
ECO_REVB_SLACK_MARGIN = 20
RSM_REVB_SDC = $(CURDIR)/constraints/rsm_top_revb.sdc
.PHONY: revb-top check-revb-final-top
# at the thread count of the third whole run's revision B
revb-top: VARIANT = $(REVB)
revb-top: NUM_CORES = 10
revb-top:
	test "$(REVB)" != "$(REVB_FROM)"
	mkdir -p $(RSM_TOP_RESULTS)
	cp -p $(addprefix $(BUILD)/rsm_top/results/asap7/rsm_top/$(REVB_FROM)/,1_2_yosys.v 5_route.sdc) $(RSM_TOP_RESULTS)/
	cp -p $(BUILD)/rsm_top/results/asap7/rsm_top/$(REVB_FROM)/6_final.odb $(RSM_TOP_RESULTS)/5_route.odb
	ECO_REVB_SLACK_MARGIN=$(ECO_REVB_SLACK_MARGIN) ECO_REROUTE=touched \
	$(call orfs,rsm_top) SDC_FILE=$(RSM_REVB_SDC) \
	  run RUN_SCRIPT=$(CURDIR)/flow/rsm_top/eco_revb.tcl RUN_LOG_NAME_STEM=5_1_eco_revb
	$(call held_wire_rounds,$(RSM_REVB_SDC))
	$(call orfs,rsm_top) SDC_FILE=$(RSM_REVB_SDC) do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) revb-spares-top

# The listed nets are routed with every other wire held, in rounds of
# routing, splice and routing check; a round whose check adds a held net to
# route again is followed by another. Arguments: the SDC and the number of
# rounds, three unless given.
define held_wire_rounds
	rm -f $(addprefix $(RSM_TOP_RESULTS)/,5_2_eco_revb_extra.txt 5_2_eco_revb_check.txt 5_2_eco_revb_blocks.txt)
	for round in $(shell seq 1 $(or $(2),3)); do \
	  $(call orfs,rsm_top) SDC_FILE=$(1) \
	    run RUN_SCRIPT=$(CURDIR)/flow/rsm_top/eco_revb_route.tcl RUN_LOG_NAME_STEM=5_2_eco_revb_route_$$round && \
	  $(call orfs,rsm_top) SDC_FILE=$(1) \
	    run RUN_SCRIPT=$(CURDIR)/flow/rsm_top/eco_revb_splice.tcl RUN_LOG_NAME_STEM=5_2_eco_revb_splice_$$round && \
	  ECO_REVB_ROUND=$$round $(call orfs,rsm_top) SDC_FILE=$(1) \
	    run RUN_SCRIPT=$(CURDIR)/flow/rsm_top/eco_revb_check.tcl RUN_LOG_NAME_STEM=5_2_eco_revb_check_$$round || exit 1; \
	  test "$$(tail -n 1 $(RSM_TOP_RESULTS)/5_2_eco_revb_check.txt)" = again || break; \
	done; \
	test "$$(tail -n 1 $(RSM_TOP_RESULTS)/5_2_eco_revb_check.txt)" = done || \
	  { echo "the routing check still adds held nets after $(or $(2),3) rounds"; exit 1; }
endef

# the connected spares on report port paths that still miss, at LVT
# (flow/rsm_top/eco_revb_spares.tcl), then the GDS again if anything changed
.PHONY: revb-spares-top
revb-spares-top: VARIANT = $(REVB)
revb-spares-top:
	ECO_SPARES_LIB_FILES="$$($(call orfs,rsm_top) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	DESIGN_ODB=$(CURDIR)/$(RSM_TOP_RESULTS)/6_final.odb DESIGN_SPEF=$(CURDIR)/$(RSM_TOP_RESULTS)/6_final.spef \
	DESIGN_SDC=$(RSM_REVB_SDC) \
	$(call orfs,rsm_top) run RUN_SCRIPT=$(CURDIR)/flow/rsm_top/eco_revb_spares.tcl RUN_LOG_NAME_STEM=6_2_eco_revb_spares
	test $(RSM_TOP_RESULTS)/6_final.gds -nt $(RSM_TOP_RESULTS)/6_final.odb || $(call orfs,rsm_top) SDC_FILE=$(RSM_REVB_SDC) do-gds

# revision B's rec_ and rpt_ port paths at 685 ps on its final database
# Revision B adds no cycle: the gate-level runs of sign-off's gatesim step on
# the base's and revision B's final netlists give the same port digests
# (scripts/check_revb_latency.py)
.PHONY: check-revb-latency
check-revb-latency:
	python3 scripts/check_revb_latency.py build/signoff/rsm_top/gatesim/final build/signoff/rsm_top_revb/gatesim/final

check-revb-final-top:
	$(MAKE) check-revb-top VARIANT=$(REVB) REVB_ODB=$(BUILD)/rsm_top/results/asap7/rsm_top/$(REVB)/6_final.odb

# rec_ and rpt_ port paths at the revision B budget, on the placed database
# unless REVB_ODB names another (make check-revb-top REVB_ODB=$(RSM_TOP_FINAL))
REVB_ODB = $(RSM_TOP_PLACED)
check-revb-top:
	RSM_REVB_ODB=$(abspath $(REVB_ODB)) \
	$(call orfs,rsm_top) run RUN_SCRIPT=$(CURDIR)/scripts/check_revb_ports.tcl RUN_LOG_NAME_STEM=check_revb_ports

# the top's register arrival against each partition's own registers, one
# corner a session (make clock-balance-top BALANCE_ODB=...)
BALANCE_ODB = $(RSM_TOP_RESULTS)/4_cts.odb
clock-balance-top:
	for corner in slow fast; do \
	  RSM_BALANCE_ODB=$(abspath $(BALANCE_ODB)) RSM_BALANCE_CORNER=$$corner \
	  $(call orfs,rsm_top) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/rsm_top/clock_balance_report.tcl \
	    RUN_LOG_NAME_STEM=clock_balance_$$corner || exit 1; \
	done

# the drop analysis's feed points under the assumed bumps, from the power grid
bump-sources-top:
	RSM_BUMP_ODB=$(RSM_TOP_RESULTS)/2_floorplan.odb RSM_BUMP_TOML=signoff/rsm_top.bumps.toml \
	openroad -exit -no_init -log $(BUILD)/rsm_top/bump_sources.log flow/rsm_top/bump_sources.tcl

# partition views from their global-routed databases, for a top run before the
# routed views exist (make place-top RSM_TILE_VIEWS=$(CLOCKED_VIEWS) ...)
CLOCKED_VIEWS = $(BUILD)/rsm_top/clocked_views
CLOCKED_SOURCE = 5_1_grt
clocked-views-top:
	for block in rsm_tile rsm_reporter; do \
	  for corner in slow fast typical; do \
	    VIEW_CORNER=$$corner VIEWS_WITHOUT_DRIVER=1 \
	    VIEW_LIB_FILES="$$($(call orfs,$$block) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    DESIGN_ODB=$(BUILD)/$$block/results/asap7/$$block/$(VARIANT)/$(CLOCKED_SOURCE).odb \
	    DESIGN_SDC=constraints/$$block.sdc VIEW_DIR=$(CLOCKED_VIEWS) \
	    openroad -exit -no_init -log $(CLOCKED_VIEWS)_$${block}_$$corner.log flow/rsm_top/clocked_views.tcl || exit 1; \
	  done; \
	done


# Partition port budgets from the routed top, one corner a session, counted
# from each partition's register mean (make budgets-top VARIANT=NAME)
BUDGETS = $(BUILD)/rsm_top/budgets

.PHONY: budgets-top budgets-top-slow budgets-top-fast
budgets-top: budgets-top-slow budgets-top-fast

budgets-top-slow budgets-top-fast: budgets-top-%: $(RSM_MEAN_FILES)
	mkdir -p $(BUDGETS)
	BUDGET_LIB_FILES=$(call mean_libs,rsm_top,$*) BUDGET_CORNER=$* \
	BUDGET_ODB=$(RSM_TOP_FINAL) BUDGET_SPEF=$(RSM_TOP_RESULTS)/6_final.spef BUDGET_SDC=constraints/rsm_top.sdc \
	BUDGET_MEAN_FILES="$(RSM_MEANS)/rsm_tile_$*.mean $(RSM_MEANS)/rsm_reporter_$*.mean" BUDGET_DIR=$(BUDGETS) \
	openroad -exit -no_init -threads 2 -no_splash -log $(BUDGETS)/rsm_top_$*.log flow/rsm_top/port_budgets.tcl

# the top's global routes come from the three-dimensional router (global_route.tcl)
rsm_top-eco-repair: ECO_GLOBAL_ROUTER = cugr
# The full reroute routes the clock nets again, and the branches' balance is
# restored after it by the chains' threshold voltage (eco_clock_trim.tcl). The
# hold margin is 20 ps: after the fourth run's reroute, leaves in the band's
# crowded west end moved up to 35 ps at FF against the 10 ps margin then.
rsm_top-eco-repair: ECO_CLOCK_TRIM = flow/rsm_top/eco_clock_trim.tcl
rsm_top-eco-repair: ECO_HOLD_MARGIN = 20
