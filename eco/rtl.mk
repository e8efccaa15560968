# ------------------------------------------------------------------------
# rtl.mk  Patched RTL and testbench of the ECO revision
# ------------------------------------------------------------------------

.PHONY: eco-src eco-bench eco-bench-selftest

ECO_SRC           := $(BUILD)/dir_bank_eco/src
ECO_BENCH_DIR     ?= $(BUILD)/dir_bank_eco/bench
ECO_SELFTEST_DIR  ?= $(BUILD)/dir_bank_eco/selftest
ECO_RTL_PATCH     := eco/dir_bank.patch
ECO_TB_PATCH      := eco/dir_tb.patch
ECO_BENCH_THREADS ?= 3

# ------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------

# The frozen rtl/ and tb/ stay untouched, and the revision is built from a copy.
$(ECO_SRC)/.patched: $(wildcard rtl/*.sv tb/*.sv models/*.v) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models $(ECO_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_TB_PATCH)
	touch $@

eco-src: $(ECO_SRC)/.patched

# ------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------

# Module order as in designs/dir_bank.json, with the macro models first
eco_bench_files = $(1)/models/fakeregfile_128x64.v $(1)/models/fakeregfile_64x64.v \
                  $(1)/models/ICGx1_ASAP7_75t_R.v \
                  $(1)/rtl/dir_pkg.sv $(1)/rtl/dir_sram_128x64.sv $(1)/rtl/dir_sram_64x64.sv \
                  $(sort $(wildcard $(1)/rtl/dir_bank*.sv)) \
                  $(1)/rtl/dir_clock_gate.sv $(1)/rtl/dir_reset_sync.sv \
                  $(sort $(wildcard $(1)/rtl/dir_switch*.sv $(1)/rtl/dir_top*.sv)) \
                  $(sort $(wildcard $(1)/tb/dir_ref*.sv)) $(sort $(wildcard $(1)/tb/dir_tb*.sv))

define eco_bench_build
	mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(ECO_BENCH_THREADS) \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module dir_tb --Mdir $(2)/obj -o bench \
	  -I$(1)/rtl -I$(1)/tb $(call eco_bench_files,$(1)) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; exit 1; }
endef

# The base bench's runs and the rule's own run, each on the ECO revision of the model
ECO_DESIGN    := designs/dir_bank.json
ECO_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(ECO_DESIGN)"))["clocks"][0]["period_ns"])')
ECO_RUNS      := $(shell python3 -c 'import json; runs = json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]; \
                                     print(" ".join(run.replace(" ", ",") for run in runs))') \
                 +test=self_deadlock

# A design file that can't be read leaves no runs, which must fail rather than pass.
define eco_runs_read
	@test -n "$(ECO_PERIOD_NS)" && test $(words $(ECO_RUNS)) -gt 1 \
	  || { echo "eco-bench: no clock period or bench runs read from $(ECO_DESIGN)"; exit 1; }
endef

eco-bench: $(ECO_SRC)/.patched
	$(eco_runs_read)
	$(call eco_bench_build,$(ECO_SRC),$(ECO_BENCH_DIR))
	@status=0; \
	for run in $(ECO_RUNS); do \
	  args="$${run//,/ }"; \
	  log=$(ECO_BENCH_DIR)/run.$$(echo $$run | tr -d + | tr = -).log; \
	  $(ECO_BENCH_DIR)/obj/bench $$args +revision=eco +period_ns=$(ECO_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; status=1; fi; \
	  echo "== $$args: $$result"; \
	  grep -E '^(CASE|FIGURE greq|BENCH)' $$log; \
	done; \
	exit $$status

# The rule's run must fail on the frozen RTL, which has no rule.
$(ECO_SELFTEST_DIR)/src/.copied: $(ECO_SRC)/.patched
	rm -rf $(ECO_SELFTEST_DIR)/src
	mkdir -p $(ECO_SELFTEST_DIR)/src
	cp -r rtl models $(ECO_SRC)/tb $(ECO_SELFTEST_DIR)/src/
	touch $@

eco-bench-selftest: $(ECO_SELFTEST_DIR)/src/.copied
	$(eco_runs_read)
	$(call eco_bench_build,$(ECO_SELFTEST_DIR)/src,$(ECO_SELFTEST_DIR))
	$(ECO_SELFTEST_DIR)/obj/bench +test=self_deadlock +revision=eco +period_ns=$(ECO_PERIOD_NS) \
	  > $(ECO_SELFTEST_DIR)/run.log 2>&1 || true
	@grep -m 3 'BENCH FAIL' $(ECO_SELFTEST_DIR)/run.log \
	  && echo "eco-bench-selftest: the frozen RTL fails the self_deadlock run, as it must" \
	  || { echo "eco-bench-selftest: the frozen RTL passed the self_deadlock run"; exit 1; }
	@! $(MAKE) -s eco-bench ECO_DESIGN=tests/cases/dir_bank_eco_no_runs.json \
	  ECO_BENCH_DIR=$(ECO_SELFTEST_DIR)/no_runs \
	  || { echo "eco-bench-selftest: eco-bench passed with no runs"; exit 1; }
	@echo "eco-bench-selftest: eco-bench fails with no runs, as it must"
