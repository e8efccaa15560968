# ----------------------------------------------------------------------------
# flow.mk  Synthesis and layout of each level, stage by stage
# ----------------------------------------------------------------------------

SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -c

BUILD            ?= build
THREADS          ?= 4
# The switch's stages ran at 10 threads and the top's at 8; a level's results
# repeat exactly only at the thread count that made them.
THREADS_dir_switch ?= 10
THREADS_dir_top    ?= 8
FLOW_HOME        ?= /opt/orfs/flow
YOSYS            ?= yosys
OPENROAD         ?= openroad
KLAYOUT          ?= klayout

export FLOW_HOME THREADS KLAYOUT
export TMPDIR    := /tmp

# ----------------------------------------------------------------------------
# Sources by level
# ----------------------------------------------------------------------------

RTL_dir_bank     ?= rtl/dir_pkg.sv rtl/dir_sram_128x64.sv rtl/dir_sram_64x64.sv \
                    $(wildcard rtl/dir_bank*.sv)
RTL_dir_switch   ?= rtl/dir_pkg.sv rtl/dir_clock_gate.sv $(wildcard rtl/dir_switch*.sv)
RTL_dir_top      ?= rtl/dir_pkg.sv rtl/dir_sram_128x64.sv rtl/dir_sram_64x64.sv \
                    rtl/dir_clock_gate.sv rtl/dir_reset_sync.sv \
                    $(wildcard rtl/dir_bank*.sv rtl/dir_switch*.sv rtl/dir_top*.sv)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes, never for
# a date or a folder alone. It reads the level's settings up to the end of
# its own section, so a change to a later section leaves the earlier stages
# as they are.
settings_end_synth     := Floorplan
settings_end_floorplan := Placement
settings_end_global    := Clock tree
settings_end_place     := Clock tree
settings_end_cts       := Routing
settings_end_grt       := Finish
settings_end_route     := Finish

comma            := ,
settings = $(if $(settings_end_$(2)),sed '/^\# $(settings_end_$(2))$$/$(comma)$$d',cat) flow/$(1)/setup.tcl

define hash_inputs
	@mkdir -p $(@D)
	@{ for file in $(filter-out FORCE,$^); do sha256sum < $$file; done; \
	   $(call settings,$*,$(basename $(@F))); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LIB              := flow/lib
OPEN_INPUTS      := $(LIB)/platform.tcl $(LIB)/open.tcl $(LIB)/reports.tcl

.SECONDEXPANSION:

$(BUILD)/%/synth.inputs: $$(RTL_$$*) $(LIB)/synth.tcl $(LIB)/platform.tcl FORCE
	$(hash_inputs)

$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth.v $(LIB)/floorplan.tcl $(LIB)/scan.tcl \
                             $(LIB)/pdn.tcl $(LIB)/platform.tcl flow/%/floorplan.tcl FORCE
	$(hash_inputs)

$(BUILD)/%/global.inputs: $(BUILD)/%/2_floorplan.odb $(LIB)/global.tcl $(LIB)/scan.tcl \
                          $(OPEN_INPUTS) constraints/%_func.sdc FORCE
	$(hash_inputs)

$(BUILD)/%/place.inputs: $(BUILD)/%/3_1_global.odb $(LIB)/place.tcl $(OPEN_INPUTS) \
                         constraints/%_func.sdc FORCE
	$(hash_inputs)

# A level with its own clock tree script (the top, over hardened partitions) uses it.
cts_script = $(firstword $(wildcard flow/$(1)/cts.tcl) $(LIB)/cts.tcl)

$(BUILD)/%/cts.inputs: $(BUILD)/%/3_place.odb $$(call cts_script,$$*) $(LIB)/gate_balance.tcl \
                       $(LIB)/hold.tcl $(LIB)/hold_split.tcl \
                       $(OPEN_INPUTS) $$(wildcard flow/$$*/hold.tcl) \
                       constraints/%_func.sdc FORCE
	$(hash_inputs)

# Global route and repair, then detailed route on its guides in a session of
# its own; a level's own hold or block scripts count too.
$(BUILD)/%/grt.inputs: $(BUILD)/%/4_cts.odb $(LIB)/grt.tcl $(LIB)/layers.tcl $(LIB)/hold.tcl \
                       $(LIB)/hold_split.tcl $(OPEN_INPUTS) constraints/%_func.sdc \
                       $$(wildcard flow/$$*/hold.tcl) FORCE
	$(hash_inputs)

$(BUILD)/%/route.inputs: $(BUILD)/%/5_1_grt.odb $(LIB)/route.tcl $(LIB)/layers.tcl \
                         $(OPEN_INPUTS) constraints/%_func.sdc FORCE
	$(hash_inputs)

$(BUILD)/%/eco.inputs: $(BUILD)/%/5_route.odb $(LIB)/eco.tcl $(LIB)/cut_points.tcl $(LIB)/extract.tcl $(LIB)/hold.tcl \
                       $(LIB)/vt_swap.tcl $(LIB)/slew_guard.tcl $(LIB)/reread_sdc.tcl \
                       $(LIB)/hold_split.tcl $(OPEN_INPUTS) \
                       constraints/%_func.sdc $$(wildcard flow/$$*/hold.tcl) FORCE
	$(hash_inputs)

$(BUILD)/%/finish.inputs: $(BUILD)/%/5_2_eco.odb $(LIB)/finish.tcl $(LIB)/gds.py $(LIB)/picture.py \
                          $(LIB)/reread_sdc.tcl $(OPEN_INPUTS) FORCE
	$(hash_inputs)

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each log keeps the whole run; a failure prints its tail.
define run
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1) $(2)"
	@LEVEL=$(1) THREADS=$(or $(THREADS_$(1)),$(THREADS)) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

OPENROAD_RUN      = $(OPENROAD) -no_init -no_splash -threads $(or $(THREADS_$*),$(THREADS)) -exit

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	$(call run,$*,synth,$(YOSYS) -c $(LIB)/synth.tcl)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.inputs
	$(call run,$*,floorplan,$(OPENROAD_RUN) $(LIB)/floorplan.tcl)

$(BUILD)/%/3_1_global.odb: $(BUILD)/%/global.inputs
	$(call run,$*,global,$(OPENROAD_RUN) $(LIB)/global.tcl)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.inputs
	$(call run,$*,place,$(OPENROAD_RUN) $(LIB)/place.tcl)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.inputs
	$(call run,$*,cts,$(OPENROAD_RUN) $(call cts_script,$*))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/grt.inputs
	$(call run,$*,grt,$(OPENROAD_RUN) $(LIB)/grt.tcl)

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.inputs
	$(call run,$*,route,$(OPENROAD_RUN) $(LIB)/route.tcl)

# A database that passes through is copied with its date, older than the
# stage's inputs; the touch keeps make from running the stage again.
$(BUILD)/%/5_2_eco.odb: $(BUILD)/%/eco.inputs
	$(call run,$*,eco,$(OPENROAD_RUN) $(LIB)/eco.tcl)
	@touch $@

$(BUILD)/%/6_final.odb: $(BUILD)/%/finish.inputs
	$(call run,$*,finish,$(OPENROAD_RUN) $(LIB)/finish.tcl)

.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_1_global.odb \
           $(BUILD)/%/3_place.odb $(BUILD)/%/4_cts.odb $(BUILD)/%/5_1_grt.odb $(BUILD)/%/5_route.odb \
           $(BUILD)/%/5_2_eco.odb $(BUILD)/%/6_final.odb $(BUILD)/%/synth.inputs $(BUILD)/%/floorplan.inputs \
           $(BUILD)/%/global.inputs $(BUILD)/%/place.inputs $(BUILD)/%/cts.inputs \
           $(BUILD)/%/grt.inputs $(BUILD)/%/route.inputs $(BUILD)/%/eco.inputs $(BUILD)/%/finish.inputs

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

%-synth:     $(BUILD)/%/synth.v ;
%-floorplan: $(BUILD)/%/2_floorplan.odb ;
%-global:    $(BUILD)/%/3_1_global.odb ;
%-place:     $(BUILD)/%/3_place.odb ;
%-cts:       $(BUILD)/%/4_cts.odb ;
%-grt:       $(BUILD)/%/5_1_grt.odb ;
%-route:     $(BUILD)/%/5_route.odb ;
%-eco:       $(BUILD)/%/5_2_eco.odb ;
%-finish:    $(BUILD)/%/6_final.odb ;

# Placed timing at the slow corner, with estimated parasitics
%-timing: $(BUILD)/%/3_place.odb
	$(call run,$*,timing,$(OPENROAD_RUN) $(LIB)/timing.tcl)
	@grep -E "^(wns|tns|worst)" $(BUILD)/$*/reports/timing_place.txt

# Floorplan and scan targets of a placed level
%-check-floorplan: $(BUILD)/%/3_place.odb
	$(call run,$*,check_floorplan,CHECK_DB=$(BUILD)/$*/3_place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL|INFO)" $(BUILD)/$*/logs/check_floorplan.log

# The same check must reject the bank that tests/cases breaks on purpose.
check-floorplan-selftest: $(BUILD)/dir_bank/3_place.odb
	@CASE_DB=$< CASE_OUT=$(BUILD)/dir_bank/floorplan_broken.odb \
	  $(OPENROAD_RUN) tests/cases/floorplan_broken.tcl > $(BUILD)/dir_bank/logs/floorplan_broken.log 2>&1
	@if LEVEL=dir_bank BUILD_DIR=$(BUILD)/dir_bank CHECK_DB=$(BUILD)/dir_bank/floorplan_broken.odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BUILD)/dir_bank/logs/floorplan_broken_check.log 2>&1; \
	  then echo "check_floorplan passed a broken floorplan"; exit 1; fi
	@grep -E "^(FAIL|        )" $(BUILD)/dir_bank/logs/floorplan_broken_check.log | head -20
	@echo "check_floorplan rejected the broken floorplan"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bank through global placement, held to its constraints, macros, supplies
# and floorplan targets.
ci-place: $(BUILD)/dir_bank/3_1_global.odb
	$(call run,dir_bank,ci_place_shift,MODE=shift $(OPENROAD_RUN) $(LIB)/ci_place.tcl)
	@grep -E "^(PASS|FAIL)" $(BUILD)/dir_bank/logs/ci_place_shift.log
	$(call run,dir_bank,ci_place_func,MODE=func $(OPENROAD_RUN) $(LIB)/ci_place.tcl)
	@grep -E "^(PASS|FAIL|setup)" $(BUILD)/dir_bank/logs/ci_place_func.log

# The floorplan and scan targets on the same database
ci-floorplan: $(BUILD)/dir_bank/3_1_global.odb
	$(call run,dir_bank,ci_floorplan,CHECK_DB=$(BUILD)/dir_bank/3_1_global.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL)" $(BUILD)/dir_bank/logs/ci_floorplan.log

.PHONY: ci-place ci-floorplan check-floorplan-selftest FORCE

include flow/hier.mk
