# the OKAY window of an AXI4-Lite transaction caught by a core reset
# (Interface, Resets), swept over the top's RTL with a STATUS read, a CTRL
# write and a CLASS write at every phase between the clocks
CORE_RESET_SWEEP = build/core_reset_sweep

# the second sweep runs core_clk at 2.5 ns, so that the acknowledge reaches
# the configuration side at every point of a cfg_clk cycle, as it does in
# silicon when a synchronizer resolves late. at 1.25 ns the clocks keep a
# phase in which it arrives in one half of the cycle only
.PHONY: check-core-reset-sweep check-core-reset-sweep-bad
check-core-reset-sweep:
	scripts/core_reset_sweep . --build $(CORE_RESET_SWEEP)/current
	scripts/core_reset_sweep . --build $(CORE_RESET_SWEEP)/current_core_2500ps --core-period 2.5

# the sweep must fail on OKAY responses later than three cfg_clk cycles, and
# on nothing else, with a copy of the RTL whose configuration side takes the
# acknowledge and the core reset two cycles later each. a sweep that cannot
# run exits with 2 and does not count
CORE_RESET_SWEEP_BAD = $(CORE_RESET_SWEEP)/bad
check-core-reset-sweep-bad:
	rm -rf $(CORE_RESET_SWEEP_BAD)
	mkdir -p $(CORE_RESET_SWEEP_BAD)
	cp -r rtl sram $(CORE_RESET_SWEEP_BAD)/
	cd $(CORE_RESET_SWEEP_BAD) && patch -p1 --forward --no-backup-if-mismatch <$(CURDIR)/tests/cases/core_reset_sweep_bad.patch
	status=0; scripts/core_reset_sweep $(CORE_RESET_SWEEP_BAD) --build $(CORE_RESET_SWEEP_BAD)/sweep \
	  >$(CORE_RESET_SWEEP_BAD)/sweep.txt || status=$$?; cat $(CORE_RESET_SWEEP_BAD)/sweep.txt; test $$status -eq 1
	grep -h '^ERROR' $(CORE_RESET_SWEEP_BAD)/sweep/*.log | grep -q 'later than three cfg_clk cycles'
	! grep -h '^ERROR' $(CORE_RESET_SWEEP_BAD)/sweep/*.log | grep -v 'later than three cfg_clk cycles'
	! grep '^failed: .*the sweep' $(CORE_RESET_SWEEP_BAD)/sweep.txt
	@echo "check-core-reset-sweep-bad: PASS, the sweep failed on late OKAY responses alone"
