# the project's own checks of targets that sign-off does not measure
CHECKS_BUILD = build/checks

.PHONY: check-four-state check-channels-top check-flat-timing check-scan-rsm_top

# threshold voltage share of one level, on the database that CHECKED names
check-slvt-%:
	mkdir -p $(CHECKS_BUILD)
	DESIGN_ODB=$(call results,$*)/$(CHECKED).odb \
	openroad -exit -no_init -log $(CHECKS_BUILD)/$*_slvt.log scripts/slvt_share.tcl

# no control output of rsm_top unknown after reset, in Icarus
check-four-state:
	CHECKS_BUILD=$(CURDIR)/$(CHECKS_BUILD) FLOW_HOME=$(FLOW_HOME) scripts/four_state_sim

# A pattern through both scan chains of a partition's netlist, in Verilator.
# A final database holds fillers and decaps, which have no model, so the
# flow's final netlist without them is simulated.
check-scan-%:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim $(call results,$*)/$(CHECKED).odb --build $(CHECKS_BUILD)/scan_$* \
	  $(if $(filter 6_final,$(CHECKED)),--netlist $(call results,$*)/6_final.v)

# The top's twelve chains, through its partitions' own netlists of the same
# stage. The top's flow takes the partitions from their base variant whatever
# its own variant.
SCAN_PARTITION_VARIANT = base
scan_partition = $(BUILD)/$(1)/results/asap7/$(1)/$(SCAN_PARTITION_VARIANT)
check-scan-rsm_top:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim $(call results,rsm_top)/$(CHECKED).odb --build $(CHECKS_BUILD)/scan_rsm_top \
	  $(if $(filter 6_final,$(CHECKED)),--netlist $(call results,rsm_top)/6_final.v) \
	  $(foreach block,$(PARTITIONS),--partition $(call scan_partition,$(block))/$(CHECKED).odb \
	    $(if $(filter 6_final,$(CHECKED)),$(call scan_partition,$(block))/6_final.v))

# insertion delay and skew of a level after its clock tree, with the flow's
# extracted parasitics once the level is final
CLOCKED = 4_cts
check-clock-%:
	mkdir -p $(CHECKS_BUILD)
	DESIGN_ODB=$(call results,$*)/$(CLOCKED).odb DESIGN_SDC=constraints/$*.sdc \
	DESIGN_SPEF=$(if $(filter 6_final,$(CLOCKED)),$(call results,$*)/6_final.spef) \
	SLOW_LIB_FILES=$(call orfs_variable,$*,SLOW_LIB_FILES) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_init -threads 2 -log $(CHECKS_BUILD)/$*_clock.log scripts/clock_report.tcl

# Cells, taps and macros over the core of a level, judged on the placed
# database that the clock tree stage reads. The final database's figure is
# printed beside it, and UTILIZATION_FINAL= leaves it out before routing.
UTILIZATION_PLACED = 3_place
UTILIZATION_FINAL = 6_final
check-utilization-%:
	mkdir -p $(CHECKS_BUILD)
	DESIGN_ODB=$(call results,$*)/$(UTILIZATION_PLACED).odb \
	FINAL_ODB=$(if $(UTILIZATION_FINAL),$(call results,$*)/$(UTILIZATION_FINAL).odb) \
	openroad -exit -no_init -log $(CHECKS_BUILD)/$*_utilization.log scripts/utilization.tcl

# widths of the top's channels between partitions
check-channels-top:
	mkdir -p $(CHECKS_BUILD)
	DESIGN_ODB=$(call results,rsm_top)/$(CHECKED).odb \
	openroad -exit -no_init -log $(CHECKS_BUILD)/rsm_top_channels.log scripts/top_channels.tcl

# Flat timing of the top with the partitions' netlists and parasitics, one
# corner a session. FLAT_STAGE and FLAT_TOP_STAGE name other databases than
# the final ones, and FLAT_MODE the shift mode.
FLAT_MODE = func
TOP_VARIANT = $(VARIANT)
FLAT_LIBRARIES_slow = SLOW_LIB_FILES
FLAT_LIBRARIES_fast = FAST_LIB_FILES
check-flat-timing-%:
	CHECKS_BUILD=$(CURDIR)/$(CHECKS_BUILD) FLOW_HOME=$(FLOW_HOME) VARIANT=$(VARIANT) FLAT_TOP_VARIANT=$(TOP_VARIANT) \
	FLAT_LIB_FILES=$(call orfs_variable,rsm_tile,$(FLAT_LIBRARIES_$*))' '$(call orfs_variable,rsm_reporter,$(FLAT_LIBRARIES_$*)) \
	scripts/flat_timing $* $(FLAT_MODE)

check-flat-timing: check-flat-timing-slow check-flat-timing-fast

# The whole sign-off: every level rebuilt to GDS, the sign-off command on
# each, and the project's own checks on the final databases. It takes hours,
# and a summary of every step ends it.
.PHONY: signoff
signoff:
	scripts/signoff_steps

# revision B's routing and splice sessions on the flow's gcd example, with
# its pins moved: no overlap with the other nets' wires when they are held
# as special wires, and overlaps when they are not
.PHONY: check-held-wires
check-held-wires:
	CHECKS_BUILD=$(CURDIR)/$(CHECKS_BUILD) FLOW_HOME=$(FLOW_HOME) scripts/check_held_wires

# Every register clocked in shift (scripts/clocked_registers.tcl), on the
# database that CHECKED names, or on a netlist with CLOCKED_NETLIST
CLOCKED_MODE = shift
CLOCKED_SDC_FILE = constraints/$*.sdc
check-clocked-%:
	mkdir -p $(CHECKS_BUILD)
	CLOCKED_LIB_FILES=$(call orfs_variable,$*,SLOW_LIB_FILES) CLOCKED_MODE=$(CLOCKED_MODE) \
	CLOCKED_SDC=$(CLOCKED_SDC_FILE) CLOCKED_TOP=$* \
	$(if $(CLOCKED_NETLIST),CLOCKED_NETLIST=$(CLOCKED_NETLIST) sta -no_init -exit,CLOCKED_ODB=$(call results,$*)/$(CHECKED).odb openroad -exit -no_init) \
	  scripts/clocked_registers.tcl >$(CHECKS_BUILD)/$*_clocked_$(CLOCKED_MODE).log 2>&1; \
	  status=$$?; grep "^clocked_registers" $(CHECKS_BUILD)/$*_clocked_$(CLOCKED_MODE).log; exit $$status

# The same check must fail on the reporter's netlist with the shift mode of
# release 1.0, which held scan_en at 1
CLOCKED_BAD = $(CHECKS_BUILD)/clocked_bad
check-clocked-bad:
	mkdir -p $(CLOCKED_BAD)
	git show f32e17b:constraints/rsm_reporter.sdc >$(CLOCKED_BAD)/rsm_reporter.sdc
	status=0; $(MAKE) --no-print-directory check-clocked-rsm_reporter CLOCKED_NETLIST=$(call results,rsm_reporter)/1_2_yosys.v \
	  CLOCKED_SDC_FILE=$(CLOCKED_BAD)/rsm_reporter.sdc CHECKS_BUILD=$(CLOCKED_BAD) || status=$$?; test $$status -eq 2
	grep -q "clocked_registers: FAIL" $(CLOCKED_BAD)/rsm_reporter_clocked_shift.log
	grep -q "clocked_registers: no edge at .*u_macro/[rw]clk" $(CLOCKED_BAD)/rsm_reporter_clocked_shift.log
	@echo "check-clocked-bad: PASS, the check failed with scan_en held at 1 in shift"
