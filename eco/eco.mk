# ------------------------------------------------------------------------
# eco.mk  Physical ECO of the bank on its signed-off database
# ------------------------------------------------------------------------

# The ECO revision is built beside the base, in its own folder, from the
# base's final database and the patched sources of eco/rtl.mk. The base
# itself is only read.
ECO_LEVEL    := dir_bank
ECO_DIR      := $(BUILD)/dir_bank_eco
ECO_BASE_DIR := $(BUILD)/$(ECO_LEVEL)
ECO_FLOW     := flow/eco

# The base's files are named by their full paths, which the pattern rules
# of flow.mk do not match: an ECO target only reads the base and must never
# rebuild it. The base is made with make dir_bank-finish beforehand.
ECO_BASE_DB  := $(abspath $(ECO_BASE_DIR)/6_final.odb)
ECO_BASE_DRC := $(abspath $(ECO_BASE_DIR)/reports/eco_drc.rpt)
ECO_OPENROAD  = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: dir_bank_eco-synth dir_bank_eco-patch dir_bank_eco-route dir_bank_eco-finish \
        dir_bank_eco-timing dir_bank_eco-count dir_bank_eco-design dir_bank_eco-frozen \
        eco-count-selftest

# Sources of the ECO revision, in the order of the bank's own list
eco_rtl = $(ECO_SRC)/rtl/dir_pkg.sv $(ECO_SRC)/rtl/dir_sram_128x64.sv $(ECO_SRC)/rtl/dir_sram_64x64.sv \
          $$(ls $(ECO_SRC)/rtl/dir_bank*.sv)

# ------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------

# As in flow.mk, a stage runs again only when the content of its inputs
# changes; the patched sources count by content too.
define eco_hash
	@mkdir -p $(@D)
	@{ for file in $(filter-out FORCE $(ECO_SRC)/.patched,$^) $(2); do sha256sum < $$file; done; \
	   $(call settings,$(ECO_LEVEL),$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_DIR)/synth.inputs: $(ECO_SRC)/.patched $(LIB)/synth.tcl $(LIB)/platform.tcl FORCE
	$(call eco_hash,synth,$(eco_rtl))

$(ECO_DIR)/patch.inputs: $(ECO_BASE_DB) $(ECO_BASE_DRC) $(LIB)/cut_points.tcl \
                         $(ECO_DIR)/synth.v $(ECO_FLOW)/patch.tcl $(ECO_FLOW)/compare.tcl $(ECO_FLOW)/prove.tcl \
                         $(OPEN_INPUTS) constraints/$(ECO_LEVEL)_func.sdc FORCE
	$(call eco_hash,route)

$(ECO_DIR)/route.inputs: $(ECO_DIR)/5_1_patch.odb $(ECO_FLOW)/route.tcl $(OPEN_INPUTS) \
                         constraints/$(ECO_LEVEL)_func.sdc FORCE
	$(call eco_hash,route)

$(ECO_DIR)/finish.inputs: $(ECO_DIR)/5_2_eco.odb $(LIB)/finish.tcl $(LIB)/gds.py $(LIB)/picture.py \
                          $(OPEN_INPUTS) FORCE
	$(call eco_hash,finish)

# ------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------

define eco_run
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "dir_bank_eco $(1)"
	@LEVEL=$(ECO_LEVEL) THREADS=$(THREADS) BUILD_DIR=$(ECO_DIR) $(2) > $(ECO_DIR)/logs/$(1).log 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/$(1).log; exit 1; }
endef

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	$(call eco_run,synth,RTL_FILES="$(eco_rtl)" $(YOSYS) -c $(LIB)/synth.tcl)

# The stage reads the base's database from the folder beside its own.
$(ECO_DIR)/5_1_patch.odb: $(ECO_DIR)/patch.inputs
	$(call eco_run,patch,ECO_NETLIST=$(ECO_DIR)/synth.v ECO_BASE_DRC=$(ECO_BASE_DRC) YOSYS_EXE=$(YOSYS) \
	  $(ECO_OPENROAD) $(ECO_FLOW)/patch.tcl)
	@grep -E "^eco:" $(ECO_DIR)/logs/patch.log

$(ECO_DIR)/5_2_eco.odb: $(ECO_DIR)/route.inputs
	$(call eco_run,route,$(ECO_OPENROAD) $(ECO_FLOW)/route.tcl)
	@cat $(ECO_DIR)/reports/eco_route.txt

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/finish.inputs
	$(call eco_run,finish,$(ECO_OPENROAD) $(LIB)/finish.tcl)

.PRECIOUS: $(ECO_DIR)/synth.v $(ECO_DIR)/5_1_patch.odb $(ECO_DIR)/5_2_eco.odb $(ECO_DIR)/6_final.odb \
           $(ECO_DIR)/synth.inputs $(ECO_DIR)/patch.inputs $(ECO_DIR)/route.inputs $(ECO_DIR)/finish.inputs

dir_bank_eco-synth:  $(ECO_DIR)/synth.v ;
dir_bank_eco-patch:  $(ECO_DIR)/5_1_patch.odb ;
dir_bank_eco-route:  $(ECO_DIR)/5_2_eco.odb ;
dir_bank_eco-finish: $(ECO_DIR)/6_final.odb dir_bank_eco-design dir_bank_eco-frozen ;

# ------------------------------------------------------------------------
# Checks of the revision
# ------------------------------------------------------------------------

# Setup and hold with the final parasitics, each mode in a session of its own
dir_bank_eco-timing: $(ECO_DIR)/6_final.odb
	@status=0; \
	for mode in func shift; do \
	  ECO_MODE=$$mode LEVEL=$(ECO_LEVEL) THREADS=$(THREADS) BUILD_DIR=$(ECO_DIR) \
	    $(ECO_OPENROAD) $(ECO_FLOW)/timing.tcl > $(ECO_DIR)/logs/timing_$$mode.log 2>&1 || status=1; \
	  grep -E "^$$mode " $(ECO_DIR)/logs/timing_$$mode.log; \
	done; \
	exit $$status

# The [frozen] exceptions of the revision's sign-off are the cells that this
# patch removes: the committed list must be the one that the patch report of
# the database to be signed off gives, and the flow stops on a difference.
# scripts/eco_frozen_except without --check writes it.
dir_bank_eco-frozen: $(ECO_DIR)/6_final.odb
	scripts/eco_frozen_except --check $(ECO_DIR)/reports/eco_patch.txt signoff/dir_bank_eco.toml

dir_bank_eco-count: $(ECO_DIR)/6_final.odb
	scripts/eco_count --base $(ECO_BASE_DB) --eco $(ECO_DIR)/6_final.odb

# The same count must reject the bank that tests/cases changes past the limits.
eco-count-selftest: $(ECO_BASE_DB)
	@mkdir -p $(ECO_DIR)/selftest
	@CASE_DB=$< CASE_OUT=$(ECO_DIR)/selftest/eco_count_over.odb \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/cases/eco_count_over.tcl \
	  > $(ECO_DIR)/selftest/eco_count_over.log 2>&1
	@if scripts/eco_count --base $< --eco $(ECO_DIR)/selftest/eco_count_over.odb \
	  > $(ECO_DIR)/selftest/eco_count_over_check.log 2>&1; \
	  then cat $(ECO_DIR)/selftest/eco_count_over_check.log; echo "eco_count passed a database past the limits"; exit 1; fi
	@grep -E "^(cells|flop|FAIL)" $(ECO_DIR)/selftest/eco_count_over_check.log
	@echo "eco_count rejected the database past the limits"

# ------------------------------------------------------------------------
# Sign-off view
# ------------------------------------------------------------------------

# The revision's design description: the bank's, on the patched sources,
# with every bench run in the ECO revision and the rule's own run added.
# Generated here from designs/dir_bank.json.
dir_bank_eco-design: $(ECO_DIR)/dir_bank.json ;

$(ECO_DIR)/dir_bank.json: designs/dir_bank.json eco/eco.mk $(ECO_SRC)/.patched
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); src = sys.argv[2]; \
	  moved = lambda name: src + "/" + name if name.startswith(("rtl/", "tb/")) else name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  design["bench"]["plusargs"] = [run + " +revision=eco" for run in design["bench"]["plusargs"]] \
	                                + ["+test=self_deadlock +revision=eco"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/dir_bank.json $(ECO_SRC) $@
