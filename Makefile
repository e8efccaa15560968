# ------------------------------------------------------------------------
# Makefile  Build, check and sign off Rosemary-DIR
# ------------------------------------------------------------------------

SHELL    := /bin/bash
LEVELS   := dir_bank dir_switch dir_top
SIGNOFF  ?= signoff
export TMPDIR := /tmp

.PHONY: all ci ci-function ci-early ci-selftest signoff signoff-levels

all: ci

include flow/flow.mk
include scripts/checks.mk
include eco/rtl.mk
include eco/eco.mk
include eco/top.mk
-include formal/model.mk

# ------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------

ci: ci-function ci-place ci-floorplan ci-early ci-selftest

# Lock, design rules, bench, coverage and mutants of every level, side by side
ci-function:
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 4 \
	    --out build/signoff/ci-$$level > build/ci-$$level.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(LEVELS); do echo "== $$level"; tail -n 12 build/ci-$$level.log; done; \
	exit $$status

# Constraints and taps: the bank as placed, the switch and top as synthesized
ci-early: build/dir_bank/3_1_global.odb build/dir_switch/synth.v build/dir_top/synth.v
	$(SIGNOFF) run signoff/dir_bank.toml --early build/dir_bank/3_1_global.odb --out build/signoff/early-dir_bank
	$(SIGNOFF) run signoff/dir_switch.toml --early build/dir_switch/synth.v --out build/signoff/early-dir_switch
	$(SIGNOFF) run signoff/dir_top.toml --early build/dir_top/synth.v --out build/signoff/early-dir_top

ci-selftest: check-selftest check-floorplan-selftest

# ------------------------------------------------------------------------
# Sign-off, outside CI
# ------------------------------------------------------------------------

# Every level of both revisions from a clean checkout to GDS, then the
# command and the own checks. The ECO revision's bank is signed off before
# its top, whose levels check reads the bank's run.
ECO_CONFIGS := signoff/dir_bank_eco.toml signoff/dir_top_eco.toml

signoff: $(foreach level,$(LEVELS),$(level)-finish) dir_bank_eco-finish dir_top_eco-finish
	$(MAKE) signoff-levels
	$(MAKE) check-all

signoff-levels:
	$(MAKE) dir_bank_eco-frozen
	for config in $(foreach level,$(LEVELS),signoff/$(level).toml) $(ECO_CONFIGS); do \
	  $(SIGNOFF) run $$config || exit 1; done

# ------------------------------------------------------------------------
# Protocol models, outside CI
# ------------------------------------------------------------------------

# rumur comes from Debian's packages
.PHONY: model-tools
model-tools:
	command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model model-faults: model-tools
