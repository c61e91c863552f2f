# Hand-off views of one revision (make handoff), from each level's final
# database. Revision B names its own databases and budgets:
#   make handoff REVISION=b HANDOFF_FINAL_rsm_top=... HANDOFF_SDC_rsm_top=... HANDOFF_BUDGETS=...
# which make handoff-revb does with revision B's own.

REVISION = base
HANDOFF_ROOT = build/handoff
HANDOFF = $(HANDOFF_ROOT)/$(REVISION)
HANDOFF_LOGS = $(HANDOFF_ROOT)/logs/$(REVISION)
HANDOFF_THREADS = 2

# final databases, with 6_final.odb and 6_final.gds in each
HANDOFF_FINAL_rsm_tile = $(BUILD)/rsm_tile/results/asap7/rsm_tile/base
HANDOFF_FINAL_rsm_reporter = $(BUILD)/rsm_reporter/results/asap7/rsm_reporter/base
# the top's signed-off database is its repair ECO's variant
HANDOFF_FINAL_rsm_top = $(BUILD)/rsm_top/results/asap7/rsm_top/repaired
HANDOFF_SDC_rsm_tile = constraints/rsm_tile.sdc
HANDOFF_SDC_rsm_reporter = constraints/rsm_reporter.sdc
HANDOFF_SDC_rsm_top = constraints/rsm_top.sdc

# partition port budgets from the routed top (make budgets-top)
HANDOFF_BUDGETS = $(BUDGETS)
HANDOFF_BUDGET_FILES = $(foreach block,rsm_tile rsm_reporter,$(foreach corner,slow fast,\
  $(block)_$(corner).sdc $(block)_$(corner)_balanced.sdc $(block)_$(corner).csv))

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# The top's library lists take the partitions' models from this hand-off, and
# its config has no typical list of its own.
HANDOFF_ORFS_rsm_top = RSM_TILE_VIEWS=$(abspath $(HANDOFF))/rsm_tile \
  RSM_REPORTER_VIEWS=$(abspath $(HANDOFF))/rsm_reporter \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(RSM_TILE_VIEWS)/rsm_tile_typical.lib $$(RSM_REPORTER_VIEWS)/rsm_reporter_typical.lib'

handoff_need = for file in $(1); do \
  test -s $$file || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; done

.PHONY: handoff handoff-rsm_tile handoff-rsm_reporter handoff-rsm_top handoff-budgets

handoff: handoff-rsm_tile handoff-rsm_reporter handoff-rsm_top handoff-budgets
	sed -e 's|@REVISION@|$(REVISION)|' flow/handoff/README.in > $(HANDOFF)/README
	for level in rsm_tile rsm_reporter rsm_top; do \
	  echo "  $$level: $$(cat $(HANDOFF_LOGS)/$$level.source)" >> $(HANDOFF)/README; \
	done
	echo "  budgets: $(abspath $(HANDOFF_BUDGETS))" >> $(HANDOFF)/README
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	du -sh $(HANDOFF)/*

handoff-rsm_top: handoff-rsm_tile handoff-rsm_reporter

# revision B's views: its own top database, constraints and budgets; the
# partitions are the base's
.PHONY: handoff-revb
handoff-revb:
	$(MAKE) --no-print-directory handoff REVISION=b \
	  HANDOFF_FINAL_rsm_top=$(BUILD)/rsm_top/results/asap7/rsm_top/$(REVB) \
	  HANDOFF_SDC_rsm_top=constraints/rsm_top_revb.sdc HANDOFF_BUDGETS=$(BUILD)/rsm_top/budgets_revb

handoff-rsm_tile handoff-rsm_reporter handoff-rsm_top: handoff-%:
	@$(call handoff_need,$(HANDOFF_FINAL_$*)/6_final.odb $(HANDOFF_FINAL_$*)/6_final.gds $(HANDOFF_SDC_$*))
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$* $(HANDOFF_LOGS)
	echo "$(abspath $(HANDOFF_FINAL_$*))" > $(HANDOFF_LOGS)/$*.source

# database and layout
	cp $(HANDOFF_FINAL_$*)/6_final.odb $(HANDOFF)/$*/$*.odb
	cp $(HANDOFF_FINAL_$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	$(PYTHON_EXE) flow/handoff/check_gds.py $(HANDOFF)/$*/$*.gds $* \
	  $(if $(filter rsm_top,$*),$(HANDOFF)/rsm_tile/rsm_tile.gds $(HANDOFF)/rsm_reporter/rsm_reporter.gds)

# abstract, netlists and pins
	HANDOFF_ODB=$(HANDOFF)/$*/$*.odb HANDOFF_OUT=$(HANDOFF)/$* \
	openroad -exit -no_init -no_splash -log $(HANDOFF_LOGS)/$*_layout.log flow/handoff/layout.tcl

# library lists
	$(call orfs,$*) $(HANDOFF_ORFS_$*) print-SLOW_LIB_FILES print-TYPICAL_LIB_FILES print-FAST_LIB_FILES \
	  > $(HANDOFF_LOGS)/$*.libraries
	@$(call handoff_need,$$(sed -n 's/^[A-Z]*_LIB_FILES: //p' $(HANDOFF_LOGS)/$*.libraries))

# parasitics and timing model, one corner a session. The model mode is func
# with scan_en free, so that the models carry its arcs (constraints/rsm_top.sdc)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF)/$* HANDOFF_ODB=$(HANDOFF)/$*/$*.odb \
	  HANDOFF_LIB_FILES="$$(sed -n "s/^$$(echo $$corner | tr a-z A-Z)_LIB_FILES: //p" $(HANDOFF_LOGS)/$*.libraries)" \
	  HANDOFF_SDC=$(HANDOFF_SDC_$*) SIGNOFF_MODE=model VIEWS_WITHOUT_DRIVER=1 \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_LOGS)/$*_$$corner.log \
	    flow/handoff/corner.tcl || exit 1; \
	done

# constraints of each mode
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF)/$* HANDOFF_ODB=$(HANDOFF)/$*/$*.odb \
	  HANDOFF_LIB_FILES="$$(sed -n 's/^SLOW_LIB_FILES: //p' $(HANDOFF_LOGS)/$*.libraries)" \
	  HANDOFF_SPEF=$(HANDOFF)/$*/$*_slow.spef HANDOFF_SDC=$(HANDOFF_SDC_$*) \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_LOGS)/$*_$$mode.log \
	    flow/handoff/mode.tcl || exit 1; \
	done
	@$(call handoff_need,$(foreach suffix,.lef .v _physical.v _pins.csv \
	  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(HANDOFF)/$*/$*$(suffix)))

# budgets written before the top's final database belong to an earlier top,
# so they are derived again from it (its variant is its folder's name)
handoff-budgets:
	@$(call handoff_need,$(HANDOFF_FINAL_rsm_top)/6_final.odb)
	@(for file in $(addprefix $(HANDOFF_BUDGETS)/,$(HANDOFF_BUDGET_FILES)); do \
	  test $$file -nt $(HANDOFF_FINAL_rsm_top)/6_final.odb || exit 1; \
	done) || $(MAKE) --no-print-directory budgets-top \
	  VARIANT=$(notdir $(HANDOFF_FINAL_rsm_top)) BUDGETS=$(HANDOFF_BUDGETS)
	@$(call handoff_need,$(addprefix $(HANDOFF_BUDGETS)/,$(HANDOFF_BUDGET_FILES)))
	@for file in $(addprefix $(HANDOFF_BUDGETS)/,$(HANDOFF_BUDGET_FILES)); do \
	  test $$file -nt $(HANDOFF_FINAL_rsm_top)/6_final.odb || \
	  { echo "handoff: $$file is older than $(HANDOFF_FINAL_rsm_top)/6_final.odb" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF)/budgets
	mkdir -p $(HANDOFF)/budgets
	cp $(HANDOFF_BUDGETS)/*.sdc $(HANDOFF_BUDGETS)/*.csv $(HANDOFF)/budgets/
