# ============================================================================
# Makefile
# Protocol model checks of the slice
# ============================================================================

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     ?= $(abspath $(MODEL_DIR)/../build/model)
THREADS   ?= 2
CC        ?= cc
RUMUR     ?= rumur

.NOTPARALLEL:
.PHONY: all counterexamples clean

# ============================================================================
# Model variants
# ============================================================================

# Each variant is a source model with some constants changed by sed.
SWITCH = $(foreach c,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(c))) *: \).*;/\1$(word 2,$(subst =, ,$(c)));/')

messages_SOURCE        := messages.m
messages_SET           :=
messages_DEADLOCK      := stuttering

pipeline_SOURCE        := pipeline.m
pipeline_SET           :=
pipeline_DEADLOCK      := off

pipeline_four_SOURCE   := pipeline.m
pipeline_four_SET      := REQUEST_LIMIT=4 CHECK_PROGRESS=false
pipeline_four_DEADLOCK := off

# Counterexamples: each rule taken out must make its model fail.
messages_no_victim_invalidate_SOURCE   := messages.m
messages_no_victim_invalidate_SET      := RULE_VICTIM_INVALIDATE=false
messages_no_victim_invalidate_DEADLOCK := stuttering

messages_no_move_reserve_SOURCE        := messages.m
messages_no_move_reserve_SET           := RULE_MOVE_RESERVE=false
messages_no_move_reserve_DEADLOCK      := stuttering

pipeline_no_victim_invalidate_SOURCE   := pipeline.m
pipeline_no_victim_invalidate_SET      := REQUEST_LIMIT=4 CHECK_PROGRESS=false RULE_VICTIM_INVALIDATE=false
pipeline_no_victim_invalidate_DEADLOCK := off

pipeline_no_wait_at_compare_SOURCE     := pipeline.m
pipeline_no_wait_at_compare_SET        := RULE_WAIT_AT_COMPARE=false
pipeline_no_wait_at_compare_DEADLOCK   := off

pipeline_no_move_reserve_SOURCE        := pipeline.m
pipeline_no_move_reserve_SET           := RULE_MOVE_RESERVE=false
pipeline_no_move_reserve_DEADLOCK      := off

PASSING  := messages pipeline pipeline_four
FAILING  := messages_no_victim_invalidate messages_no_move_reserve \
            pipeline_no_victim_invalidate pipeline_no_wait_at_compare \
            pipeline_no_move_reserve

# ============================================================================
# Targets
# ============================================================================

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASSING)))
	@echo "model: all checks passed"

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .fail,$(FAILING)))
	@echo "model: every rule removal gave its counterexample"

$(BUILD):
	mkdir -p $@

# ============================================================================
# Build and run
# ============================================================================

define VARIANT
$(BUILD)/$(1).m: $(MODEL_DIR)/$($(1)_SOURCE) $(MODEL_DIR)/Makefile | $(BUILD)
	sed -e '' $(call SWITCH,$($(1)_SET)) $$< > $$@
	@for c in $($(1)_SET); do \
	  grep -q "^  $$$${c%%=*} *: $$$${c#*=};" $$@ || { echo "model: $$$$c not applied"; exit 1; }; \
	done

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $($(1)_DEADLOCK) --output $$@.c $$<
	$(CC) -O2 -mcx16 -o $$@ $$@.c -lpthread
endef
$(foreach v,$(PASSING) $(FAILING),$(eval $(call VARIANT,$(v))))

# A pass needs exit status 0 and the checker's own summary.
$(BUILD)/%.pass: $(BUILD)/%
	/usr/bin/time -f "elapsed %e s" $< > $<.log 2>&1 || { tail -n 40 $<.log; exit 1; }
	grep -q "No error found" $<.log
	@grep "states, " $<.log | sed 's/^[[:space:]]*/$*: /'
	@tail -n 1 $<.log | sed 's/^/$*: /'
	touch $@

# A counterexample run must stop on an error, and its trace is kept.
$(BUILD)/%.fail: $(BUILD)/%
	! /usr/bin/time -f "elapsed %e s" $< > $<.log 2>&1
	grep -q "error(s) found" $<.log
	@grep -A 2 "error trace for" $<.log | tail -n 1 | sed 's/^[[:space:]]*/$*: /'
	touch $@

clean:
	rm -rf $(BUILD)
