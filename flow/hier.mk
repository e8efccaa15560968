# ----------------------------------------------------------------------------
# hier.mk  Views of hardened levels and the levels above
# ----------------------------------------------------------------------------

BLOCKS           := dir_bank dir_switch
# Levels with abstract and timing views: the partitions for the top, and the
# top for the hub (make handoff).
VIEW_LEVELS      := $(BLOCKS) dir_top
CORNERS          := FF TT SS

# The views come from the routed database, since views of an earlier stage
# carry a clock latency that the top would balance to in vain.
ABSTRACT_DB      ?= 6_final.odb

# Abstract and timing views of the named levels
VIEWS             = $(foreach level,$(1),$(BUILD)/$(level)/$(level).lef \
                      $(foreach corner,$(CORNERS),$(BUILD)/$(level)/$(level)_$(corner).lib))

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

$(BUILD)/%/abstract.inputs: $(BUILD)/%/$(ABSTRACT_DB) $(LIB)/abstract.tcl $(LIB)/platform.tcl \
                            constraints/%_func.sdc FORCE
	$(hash_inputs)

# One session a corner; the slow one writes the abstract last.
$(foreach level,$(VIEW_LEVELS),$(BUILD)/$(level)/$(level).lef): $(BUILD)/%.lef: $(BUILD)/$$(*D)/abstract.inputs
	$(call run,$(*D),abstract_FF,CORNER=FF INPUT_DB=$(ABSTRACT_DB) $(OPENROAD_RUN) $(LIB)/abstract.tcl)
	$(call run,$(*D),abstract_TT,CORNER=TT INPUT_DB=$(ABSTRACT_DB) $(OPENROAD_RUN) $(LIB)/abstract.tcl)
	$(call run,$(*D),abstract_SS,CORNER=SS INPUT_DB=$(ABSTRACT_DB) $(OPENROAD_RUN) $(LIB)/abstract.tcl)

$(filter %.lib,$(call VIEWS,$(VIEW_LEVELS))): $(BUILD)/%.lib: $(BUILD)/$$(*D)/$$(*D).lef ;

# The top's timing views read the partitions' views of their corner.
$(BUILD)/dir_top/abstract.inputs: $(call VIEWS,$(BLOCKS))

%-abstract: $(BUILD)/$$*/$$*.lef ;

.PRECIOUS: $(call VIEWS,$(VIEW_LEVELS)) $(BUILD)/%/abstract.inputs

# ----------------------------------------------------------------------------
# Levels built on hardened blocks
# ----------------------------------------------------------------------------

# The switch copies the bank's pins, which the bank's floorplan fixes, so it
# reads them from a view of that stage and waits for no later one. The top
# takes its die and partition places from both abstracts.
$(BUILD)/dir_bank/dir_bank_pins.lef: $(BUILD)/dir_bank/2_floorplan.odb $(LIB)/pin_view.tcl
	$(call run,dir_bank,pin_view,$(OPENROAD_RUN) $(LIB)/pin_view.tcl)

$(BUILD)/dir_switch/floorplan.inputs: $(BUILD)/dir_bank/dir_bank_pins.lef flow/dir_top/outline.tcl \
                                     flow/dir_top/pins.tcl
$(BUILD)/dir_top/floorplan.inputs: $(call VIEWS,$(BLOCKS)) flow/dir_top/outline.tcl \
                                  flow/dir_top/pins.tcl

$(foreach stage,global place cts grt route eco finish,$(BUILD)/dir_top/$(stage).inputs): \
  $(call VIEWS,$(BLOCKS))

# The partitions' M6 shapes, which their abstracts leave out, come back for
# the top's detailed route.
$(foreach level,$(BLOCKS),$(BUILD)/$(level)/$(level).M6): $(BUILD)/%.M6: $(BUILD)/%.lef ;

$(BUILD)/dir_top/route.inputs: $(foreach level,$(BLOCKS),$(BUILD)/$(level)/$(level).M6) flow/dir_top/blocks.tcl

# The top repairs hold with margins of its own.
$(BUILD)/dir_top/cts.inputs $(BUILD)/dir_top/grt.inputs $(BUILD)/dir_top/eco.inputs: flow/dir_top/hold.tcl

# The top's GDS takes the partitions' own.
$(foreach level,$(BLOCKS),$(BUILD)/$(level)/final.gds): $(BUILD)/%/final.gds: $(BUILD)/%/6_final.odb ;

$(BUILD)/dir_top/finish.inputs: $(foreach level,$(BLOCKS),$(BUILD)/$(level)/final.gds)

# ----------------------------------------------------------------------------
# Global route and pictures
# ----------------------------------------------------------------------------

# Overflow and congestion map of the placed level, and its layout picture
%-congestion: $(BUILD)/%/3_place.odb
	$(call run,$*,congestion,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash \
	  -threads $(THREADS) -gui $(LIB)/congestion.tcl)
	@grep -A11 "Final congestion report" $(BUILD)/$*/logs/congestion.log

.PHONY: FORCE
