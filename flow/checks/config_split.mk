# the AXI4-Lite slave's gate-level netlist with the core reset falling inside
# the setup window of the edge that starts or ends its taking state, where
# every flop that takes cfg_core_reset_n, and the host's sample of every ready
# pin that follows it, resolves either way
CONFIG_SPLIT_BUILD = build/config_split

.PHONY: check-config-split check-config-split-bad
check-config-split:
	scripts/config_split rtl/rsm_config_axil.sv --build $(CONFIG_SPLIT_BUILD)/current

# the slave from before its core reset was registered once must fail, with a
# taken write never answered when the state flops alone see the reset and an
# untaken write answered when they alone do not. status 2 is a tool fault and
# does not count, and the cases where every flop resolves the same way must
# still pass
CONFIG_SPLIT_OLD = f32e17b
CONFIG_SPLIT_OLD_LOG = $(CONFIG_SPLIT_BUILD)/old/sim.log
check-config-split-bad:
	mkdir -p $(CONFIG_SPLIT_BUILD)/old
	git show $(CONFIG_SPLIT_OLD):rtl/rsm_config_axil.sv >$(CONFIG_SPLIT_BUILD)/old/rsm_config_axil.sv
	status=0; scripts/config_split $(CONFIG_SPLIT_BUILD)/old/rsm_config_axil.sv --build $(CONFIG_SPLIT_BUILD)/old \
	  || status=$$?; test $$status -eq 1
	grep -E 'edge ending take, write 1111, .*\[state saw the reset, the rest did not\]: FAIL first transaction taken and never answered' $(CONFIG_SPLIT_OLD_LOG)
	grep -E 'edge ending take, write 1111, .*\[state did not see the reset, the rest did\]: FAIL write response without a counted write' $(CONFIG_SPLIT_OLD_LOG)
	grep -E 'edge ending take, read, .*\[state saw the reset, the rest did not\]: FAIL first transaction taken and never answered' $(CONFIG_SPLIT_OLD_LOG)
	test $$(grep -cE 'edge ending take, .*\[(all|none) saw the reset\]: PASS' $(CONFIG_SPLIT_OLD_LOG)) -eq 6
	@echo "check-config-split-bad: PASS, the check failed on the slave of $(CONFIG_SPLIT_OLD)"
