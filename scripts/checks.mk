# ----------------------------------------------------------------------------
# checks.mk  Project checks beside the sign-off command
# ----------------------------------------------------------------------------

BUILD          ?= build
CHECKS_OUT     := $(BUILD)/checks
CHECKS_SELF    := $(CHECKS_OUT)/selftest
CHECKS_CASES   := tests/cases
SCAN_LEVELS    ?= dir_bank dir_switch dir_top
SLVT_STAGE     ?= final

.PHONY: check-all check-four-state check-scan check-flat-timing check-slvt check-ir \
        check-selftest check-four-state-selftest check-scan-selftest \
        check-flat-timing-selftest check-slvt-selftest check-ir-selftest check-eco-config-selftest

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-all: check-four-state check-scan check-flat-timing check-slvt check-ir

check-four-state:
	scripts/four_state_sim --out $(CHECKS_OUT)/four_state

# Every level is run, and the target fails afterwards if one of them failed.
check-scan:
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  echo "scan_shift_sim $$level"; \
	  scripts/scan_shift_sim $$level --build $(BUILD) --out $(CHECKS_OUT)/scan/$$level || status=1; \
	done; \
	exit $$status

check-flat-timing:
	scripts/flat_timing --build $(BUILD) --out $(CHECKS_OUT)/flat_timing

check-slvt:
	scripts/slvt_share --build $(BUILD) --stage $(SLVT_STAGE)

check-ir:
	scripts/ir_split --reports $(BUILD)/signoff

# ----------------------------------------------------------------------------
# Self-tests on the cases in tests/cases
# ----------------------------------------------------------------------------

# $(call expect_fail,NAME,COMMAND,LINE): the command must fail and print a
# line that matches the extended regular expression LINE.
define expect_fail
	@mkdir -p $(CHECKS_SELF)
	@echo "$(1): $(2)"
	@$(2) > $(CHECKS_SELF)/$(1).log 2>&1; status=$$?; sed 's/^/    /' $(CHECKS_SELF)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): passed, a failure was expected"; exit 1; fi; \
	if ! grep -Eq '$(3)' $(CHECKS_SELF)/$(1).log; then echo "$(1): failed without the expected line"; exit 1; fi; \
	echo "$(1): failure detected"
endef

# $(call expect_pass,NAME,COMMAND): the command must pass.
define expect_pass
	@mkdir -p $(CHECKS_SELF)
	@echo "$(1): $(2)"
	@$(2) > $(CHECKS_SELF)/$(1).log 2>&1; status=$$?; sed 's/^/    /' $(CHECKS_SELF)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$(1): failed, a pass was expected"; exit 1; fi; \
	echo "$(1): passed"
endef

check-selftest: check-four-state-selftest check-scan-selftest check-flat-timing-selftest \
                check-slvt-selftest check-ir-selftest check-eco-config-selftest

check-four-state-selftest:
	$(call expect_fail,four_state_reset_open,scripts/four_state_sim \
	  --replace $(CHECKS_CASES)/four_state_reset_sync_open.sv --out $(CHECKS_SELF)/four_state,^ag0_link_up +unknown)

check-scan-selftest:
	$(call expect_pass,scan_good,scripts/scan_shift_sim --top scan_top \
	  $(CHECKS_CASES)/scan_top.v $(CHECKS_CASES)/scan_block.v --out $(CHECKS_SELF)/scan_good)
	$(call expect_fail,scan_broken,scripts/scan_shift_sim --top scan_top \
	  $(CHECKS_CASES)/scan_top_broken.v $(CHECKS_CASES)/scan_block.v --out $(CHECKS_SELF)/scan_broken,^chain 2 +broken)
	$(call expect_fail,scan_gate_closed,scripts/scan_shift_sim --top scan_top \
	  $(CHECKS_CASES)/scan_top_gate_closed.v $(CHECKS_CASES)/scan_block.v --out $(CHECKS_SELF)/scan_gate_closed,^chain 2 .*pattern wrong)

check-flat-timing-selftest:
	$(call expect_pass,flat_good,scripts/flat_timing --build $(CHECKS_CASES)/flat_timing \
	  --constraints $(CHECKS_CASES)/flat_timing --out $(CHECKS_SELF)/flat_good)
	$(call expect_fail,flat_heavy_output,scripts/flat_timing --build $(CHECKS_CASES)/flat_timing \
	  --constraints $(CHECKS_CASES)/flat_timing --spef dir_bank=$(CHECKS_CASES)/flat_timing/dir_bank_heavy_output.spef \
	  --out $(CHECKS_SELF)/flat_heavy_output,^func +slow +setup WNS +-)
	$(call expect_pass,flat_tap_cell,scripts/flat_timing --build $(CHECKS_CASES)/flat_timing \
	  --constraints $(CHECKS_CASES)/flat_timing --netlist dir_top=$(CHECKS_CASES)/flat_timing/dir_top_tap.v \
	  --out $(CHECKS_SELF)/flat_tap_cell)
	$(call expect_fail,flat_unresolved,scripts/flat_timing --build $(CHECKS_CASES)/flat_timing \
	  --constraints $(CHECKS_CASES)/flat_timing/unresolved --out $(CHECKS_SELF)/flat_unresolved,reaches no register)
	$(call expect_fail,flat_unknown_cell,scripts/flat_timing --build $(CHECKS_CASES)/flat_timing \
	  --constraints $(CHECKS_CASES)/flat_timing --netlist dir_top=$(CHECKS_CASES)/flat_timing/dir_top_unknown_cell.v \
	  --out $(CHECKS_SELF)/flat_unknown_cell,u_unknown \(NOSUCHCELL_ASAP7_75t_L\) has no netlist)
	$(call expect_fail,flat_missing_net,scripts/flat_timing --build $(CHECKS_CASES)/flat_timing \
	  --constraints $(CHECKS_CASES)/flat_timing --spef dir_top=$(CHECKS_CASES)/flat_timing/dir_top_missing_net.spef \
	  --out $(CHECKS_SELF)/flat_missing_net,^func +slow +setup 1 loaded nets without parasitics)

check-slvt-selftest:
	$(call expect_pass,slvt_good,scripts/slvt_share --build $(CHECKS_CASES)/flat_timing)
	$(call expect_fail,slvt_bank_over,scripts/slvt_share --build $(CHECKS_CASES)/flat_timing \
	  --netlist dir_bank=$(CHECKS_CASES)/slvt_bank_over.v,^dir_bank +SLVT .*over +35)

check-ir-selftest:
	$(call expect_pass,ir_within,scripts/ir_split --reports $(CHECKS_CASES)/ir_split/within)
	$(call expect_fail,ir_over,scripts/ir_split --reports $(CHECKS_CASES)/ir_split/over,^dir_top .*over 1)
	$(call expect_fail,ir_stale,scripts/ir_split --reports $(CHECKS_CASES)/ir_split/stale,^dir_bank .*older than)

# The ECO revision's generated configurations: the committed top configuration
# is current, and a stale one, or a [frozen] list that misses a removed cell,
# is rejected.
check-eco-config-selftest:
	$(call expect_pass,eco_top_config_current,scripts/eco_top_config --check)
	$(call expect_fail,eco_top_config_stale,scripts/eco_top_config --check \
	  $(CHECKS_CASES)/eco_config/dir_top_eco_stale.toml,differs from its generation)
	$(call expect_fail,eco_frozen_except_stale,scripts/eco_frozen_except --check \
	  $(CHECKS_CASES)/eco_config/eco_patch.txt $(CHECKS_CASES)/eco_config/dir_bank_eco_stale.toml,differs from)
