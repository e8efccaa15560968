# ------------------------------------------------------------------------
# top.mk  The top's ECO revision and the hand-off views of both revisions
# ------------------------------------------------------------------------

# The ECO revision leaves the top and the switch as built and takes the
# bank's ECO database. Its levels stand side by side under ECO_TREE, where
# dir_bank and dir_switch are links to the ECO bank's and the base switch's
# folders, so that the top's scripts, which find a block's views and GDS
# beside the top's own folder, read the ECO bank. The top's database,
# netlist, DEF and parasitics are linked from the base top: the ECO leaves
# them as they are.
ECO_TREE     := $(BUILD)/eco
ECO_TOP_DIR  := $(ECO_TREE)/dir_top
HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: dir_top_eco-tree dir_top_eco-finish dir_top_eco-abstract dir_top_eco-design \
        handoff handoff-base handoff-eco

$(ECO_TREE)/.linked: $(BUILD)/dir_top/6_final.odb
	mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	ln -sfn ../dir_bank_eco $(ECO_TREE)/dir_bank
	ln -sfn ../dir_switch $(ECO_TREE)/dir_switch
	for file in 6_final.odb 6_final.def 6_final.v 6_final.spef synth.v; do \
	  ln -sfn ../../dir_top/$$file $(ECO_TOP_DIR)/$$file; done
	touch $@

dir_top_eco-tree: $(ECO_TREE)/.linked ;

# The ECO bank's abstract and timing views, one corner a session as for the
# base levels
$(ECO_DIR)/dir_bank.lef: $(ECO_DIR)/6_final.odb $(LIB)/abstract.tcl $(LIB)/platform.tcl \
                         constraints/dir_bank_func.sdc
	$(call eco_run,abstract_FF,CORNER=FF INPUT_DB=6_final.odb $(ECO_OPENROAD) $(LIB)/abstract.tcl)
	$(call eco_run,abstract_TT,CORNER=TT INPUT_DB=6_final.odb $(ECO_OPENROAD) $(LIB)/abstract.tcl)
	$(call eco_run,abstract_SS,CORNER=SS INPUT_DB=6_final.odb $(ECO_OPENROAD) $(LIB)/abstract.tcl)

# The merged GDS of the top with the ECO bank's GDS
$(ECO_TOP_DIR)/final.gds: $(ECO_TREE)/.linked $(ECO_DIR)/final.gds $(ECO_DIR)/dir_bank.lef \
                          $(BUILD)/dir_switch/final.gds $(ECO_FLOW)/top_gds.tcl
	@echo "dir_top_eco gds"
	@LEVEL=dir_top THREADS=$(THREADS) BUILD_DIR=$(ECO_TOP_DIR) $(ECO_OPENROAD) $(ECO_FLOW)/top_gds.tcl \
	  > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -40 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }

dir_top_eco-finish: $(ECO_TOP_DIR)/final.gds dir_top_eco-design ;

# The top's timing views in the ECO revision, on the ECO bank's views
$(ECO_TOP_DIR)/dir_top.lef: $(ECO_TREE)/.linked $(ECO_DIR)/dir_bank.lef $(call VIEWS,dir_switch) \
                            $(LIB)/abstract.tcl $(LIB)/platform.tcl constraints/dir_top_func.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "dir_top_eco abstract_$$corner"; \
	  LEVEL=dir_top CORNER=$$corner INPUT_DB=6_final.odb THREADS=$(THREADS) BUILD_DIR=$(ECO_TOP_DIR) \
	    $(ECO_OPENROAD) $(LIB)/abstract.tcl > $(ECO_TOP_DIR)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -40 $(ECO_TOP_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

dir_top_eco-abstract: $(ECO_TOP_DIR)/dir_top.lef ;

# The top's design description in the ECO revision: the bank's sources are
# the patched copies, and every bench run takes the ECO revision.
dir_top_eco-design: $(ECO_TOP_DIR)/dir_top.json ;

$(ECO_TOP_DIR)/dir_top.json: designs/dir_top.json eco/top.mk $(ECO_SRC)/.patched $(ECO_TREE)/.linked
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); src = sys.argv[2]; \
	  moved = lambda name: src + "/" + name if name.startswith(("rtl/", "tb/")) else name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]) if "model" in design else None; \
	  design = {key: value for key, value in design.items() if value is not None}; \
	  design["bench"]["plusargs"] = [run + " +revision=eco" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/dir_top.json $(ECO_SRC) $@

# ------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------

# For each revision: the merged GDS and the abstract of dir_top, its timing
# views at each corner, the final netlist and the parasitics of every level
# at each corner, and the constraints by mode. The platform has one set of
# extraction rules, so each level's SPEF is the same file at every corner.
# $(1) revision, $(2) the top's folder, $(3) the bank's, $(4) the switch's
define handoff_copy
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/gds $(HANDOFF_DIR)/$(1)/lef $(HANDOFF_DIR)/$(1)/lib \
	  $(HANDOFF_DIR)/$(1)/netlist $(HANDOFF_DIR)/$(1)/spef $(HANDOFF_DIR)/$(1)/sdc
	cp -L $(2)/final.gds $(HANDOFF_DIR)/$(1)/gds/dir_top.gds
	cp -L $(2)/dir_top.lef $(HANDOFF_DIR)/$(1)/lef/dir_top.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp -L $(2)/dir_top_$$corner.lib $(HANDOFF_DIR)/$(1)/lib/dir_top_$$corner.lib; \
	  cp -L $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/spef/dir_top_$$corner.spef; \
	  cp -L $(3)/6_final.spef $(HANDOFF_DIR)/$(1)/spef/dir_bank_$$corner.spef; \
	  cp -L $(4)/6_final.spef $(HANDOFF_DIR)/$(1)/spef/dir_switch_$$corner.spef; \
	done
	cp -L $(2)/6_final.v $(HANDOFF_DIR)/$(1)/netlist/dir_top.v
	cp -L $(3)/6_final.v $(HANDOFF_DIR)/$(1)/netlist/dir_bank.v
	cp -L $(4)/6_final.v $(HANDOFF_DIR)/$(1)/netlist/dir_switch.v
	cp constraints/*.sdc $(HANDOFF_DIR)/$(1)/sdc/
	cd $(HANDOFF_DIR)/$(1) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff $(1): $$(find $(HANDOFF_DIR)/$(1) -type f | wc -l) files in $(HANDOFF_DIR)/$(1)"
endef

handoff: handoff-base handoff-eco

handoff-base: $(BUILD)/dir_top/6_final.odb $(call VIEWS,dir_top)
	$(call handoff_copy,base,$(BUILD)/dir_top,$(BUILD)/dir_bank,$(BUILD)/dir_switch)

handoff-eco: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/dir_top.lef
	$(call handoff_copy,eco,$(ECO_TOP_DIR),$(ECO_DIR),$(BUILD)/dir_switch)
