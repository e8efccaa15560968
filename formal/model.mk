# ----------------------------------------------------------------------------
# model.mk  Murphi model checks of the directory protocol
# ----------------------------------------------------------------------------

MODEL_DIR     ?= build/formal
MODEL_THREADS ?= 4
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16 -pthread

.PHONY: model model-faults

# ----------------------------------------------------------------------------
# Runs and the constants each one changes
# ----------------------------------------------------------------------------

MODEL_RUNS := \
  messages_1way \
  messages_2way \
  messages_eco \
  pipeline_1way \
  pipeline_2way \
  pipeline_eco

messages_1way_model     := dir_messages
messages_2way_model     := dir_messages
messages_eco_model      := dir_messages
pipeline_1way_model     := dir_pipeline
pipeline_2way_model     := dir_pipeline
pipeline_eco_model      := dir_pipeline

messages_2way_set       := WAY_COUNT=2 RESET_LIMIT=0
messages_eco_set        := ECO=1
pipeline_2way_set       := WAY_COUNT=2 HOLDER_LOCKS=0 STRAY_RELEASES=0
pipeline_eco_set        := ECO=1

# ----------------------------------------------------------------------------
# Fault runs: each must fail with its message
# ----------------------------------------------------------------------------

MODEL_FAULTS := \
  messages_fault1 messages_fault2 messages_fault3 \
  messages_fault4 messages_fault5 messages_fault6 \
  pipeline_fault1 pipeline_fault2 pipeline_fault3 \
  pipeline_fault4 pipeline_fault5 pipeline_fault6

messages_fault1_model   := dir_messages
messages_fault2_model   := dir_messages
messages_fault3_model   := dir_messages
messages_fault4_model   := dir_messages
messages_fault5_model   := dir_messages
messages_fault6_model   := dir_messages
pipeline_fault1_model   := dir_pipeline
pipeline_fault2_model   := dir_pipeline
pipeline_fault3_model   := dir_pipeline
pipeline_fault4_model   := dir_pipeline
pipeline_fault5_model   := dir_pipeline
pipeline_fault6_model   := dir_pipeline

messages_fault1_set     := FAULT=1
messages_fault2_set     := FAULT=2
messages_fault3_set     := FAULT=3
messages_fault4_set     := FAULT=4
messages_fault5_set     := FAULT=5
messages_fault6_set     := FAULT=6
pipeline_fault1_set     := FAULT=1 DRAIN_LIMIT=0
pipeline_fault2_set     := FAULT=2 DRAIN_LIMIT=0
pipeline_fault3_set     := FAULT=3 DRAIN_LIMIT=0
pipeline_fault4_set     := FAULT=4 DRAIN_LIMIT=0
pipeline_fault5_set     := FAULT=5 DRAIN_LIMIT=0
pipeline_fault6_set     := FAULT=6 WAY_COUNT=2 HOLDER_LOCKS=0 STRAY_RELEASES=0

messages_fault1_expect  := ownership: release taken from an agent that does not hold
messages_fault2_expect  := data: write-back is not the line released
messages_fault3_expect  := data: line granted before its write-back reached the home agent
messages_fault4_expect  := order: waiter granted out of chain order
messages_fault5_expect  := deadlock
messages_fault6_expect  := unexpected message: write-back done for a line that is not held
pipeline_fault1_expect  := order: waiter read returned a free entry
pipeline_fault2_expect  := ownership: line granted while another agent holds it
pipeline_fault3_expect  := ownership: line granted while another agent holds it
pipeline_fault4_expect  := response queue overflow
pipeline_fault5_expect  := data: line handed on is not the line released
pipeline_fault6_expect  := deadlock: a request is still open after the drain

# ----------------------------------------------------------------------------
# Build and run one checker
# ----------------------------------------------------------------------------

# The message model also fails on a state with no enabled rule. The pipeline
# model always has its idle cycle, so its drain rule stands in for that check.
model_deadlock = $(if $(filter dir_messages,$($(1)_model)),stuck,off)

# fault runs use one thread, so that the search is breadth first and every run
# stops at the same, shortest counterexample
model_threads = $(if $(filter $(MODEL_FAULTS),$(1)),1,$(MODEL_THREADS))

model_sed   = $(foreach s,$($(1)_set),-e 's/^\(  $(word 1,$(subst =, ,$(s))) *: *\)[0-9]*;/\1$(word 2,$(subst =, ,$(s)));/')
model_check = $(foreach s,$($(1)_set),grep -q '^  $(word 1,$(subst =, ,$(s))) *: *$(word 2,$(subst =, ,$(s)));' $(2) &&) true

$(MODEL_DIR)/%.stamp: formal/dir_messages.m formal/dir_pipeline.m formal/model.mk
	@mkdir -p $(MODEL_DIR)
	sed $(call model_sed,$*) -e '' formal/$($*_model).m > $(MODEL_DIR)/$*.m
	@$(call model_check,$*,$(MODEL_DIR)/$*.m)
	$(RUMUR) --quiet --threads $(call model_threads,$*) --deadlock-detection $(call model_deadlock,$*) \
	  --colour off --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c
	@touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .stamp,$(MODEL_RUNS)))
	@for run in $(MODEL_RUNS); do \
	  echo "model $$run"; \
	  start=$$(date +%s); \
	  $(MODEL_DIR)/$$run > $(MODEL_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  grep -E 'states, .* rules fired' $(MODEL_DIR)/$$run.log | sed 's/^[[:space:]]*/  /'; \
	  echo "  $$((end - start)) s wall"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$run.log; then \
	    grep -E 'failed|error|deadlock|not hit' $(MODEL_DIR)/$$run.log | head -5; \
	    echo "model $$run FAILED, see $(MODEL_DIR)/$$run.log"; \
	    exit 1; \
	  fi; \
	done

model-faults: $(addprefix $(MODEL_DIR)/,$(addsuffix .stamp,$(MODEL_FAULTS)))
	@$(foreach run,$(MODEL_FAULTS), \
	  echo "fault $(run): $($(run)_expect)"; \
	  if $(MODEL_DIR)/$(run) > $(MODEL_DIR)/$(run).log 2>&1; then \
	    echo "fault $(run) passed, but must fail"; \
	    exit 1; \
	  fi; \
	  if ! grep -q '$($(run)_expect)' $(MODEL_DIR)/$(run).log; then \
	    grep -E 'failed|error|deadlock' $(MODEL_DIR)/$(run).log | head -3; \
	    echo "fault $(run) failed with another message"; \
	    exit 1; \
	  fi; \
	  grep -E 'states, .* rules fired' $(MODEL_DIR)/$(run).log | sed 's/^[[:space:]]*/  /';)

# ----------------------------------------------------------------------------
# Proofs that the two surviving mutants change no port
# ----------------------------------------------------------------------------

.PHONY: mutant-proofs

mutant-proofs:
	mkdir -p $(MODEL_DIR)/data_valid
	WORK_DIR=$(MODEL_DIR)/data_valid yosys -c formal/data_valid_equiv.tcl > $(MODEL_DIR)/data_valid/run.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/data_valid/run.log; exit 1; }
	grep -q "Equivalence successfully proven" $(MODEL_DIR)/data_valid/run.log
	sby -f -d $(MODEL_DIR)/handoff_credit formal/handoff_credit.sby > $(MODEL_DIR)/handoff_credit.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/handoff_credit.log; exit 1; }
	grep -q "DONE (PASS" $(MODEL_DIR)/handoff_credit.log
