# ============================================================================
# model.mk    Reference model checks and Murphi model runs
# ============================================================================

BUILD         ?= build
MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
PYTHON        ?= python3

MODELS := protocol tag_pipeline

# The protocol model ends each run in a self loop once all work is answered,
# so a state with no rule enabled at all is a deadlock
RUMUR_FLAGS_protocol     := --deadlock-detection stuck
RUMUR_FLAGS_tag_pipeline :=

# Fault versions: model, constant, value, and the message they must fail with
FAULTS := early_release no_bypass short_window held_at_address held_reset \
          no_wait_low idle_reload

FAULT_early_release     := tag_pipeline EARLY_RELEASE true
FAULT_no_bypass         := tag_pipeline SAME_CYCLE_BYPASS false
FAULT_short_window      := protocol WINDOW_WAITS_FOR_CONTROLLERS false
FAULT_held_at_address   := protocol HELD_LOADED_AT_REQUEST false
FAULT_held_reset        := protocol HELD_KEPT_IN_RESET false
FAULT_no_wait_low       := protocol CORE_WAITS_FOR_LOW false
FAULT_idle_reload       := protocol RELOAD_WAITS_FOR_CREDITS false

EXPECT_early_release    := row written into another tag
EXPECT_no_bypass        := tag with every granule arrived is complete
EXPECT_short_window     := credit returned above the loaded limit
EXPECT_held_at_address  := write mixes the address and data of two transfers
EXPECT_held_reset       := write with the reset value of the held registers
EXPECT_no_wait_low      := transfer performed twice
EXPECT_idle_reload      := credit returned for a sub-request sent before the load

.PHONY: model model-faults model-vectors model-rule-faults
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%.verifier)

model: $(MODELS:%=model-run-%)

model-faults: $(FAULTS:%=model-fault-%)

# ============================================================================
# Verifiers
# ============================================================================

$(MODEL_DIR) $(MODEL_DIR)/faults $(MODEL_DIR)/cases:
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off $(RUMUR_FLAGS_$*) --output $@.tmp $<
	mv $@.tmp $@

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when it ends by itself and reports no error
model-run-%: $(MODEL_DIR)/%.verifier
	@echo "model $*: running"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAILED, not finished in $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAILED (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: passed"

# ============================================================================
# Fault versions
# ============================================================================

# Each version must fail, and with its own message
model-fault-%: | $(MODEL_DIR)/faults
	@model=$(word 1,$(FAULT_$*)); name=$(word 2,$(FAULT_$*)); value=$(word 3,$(FAULT_$*)); \
	source=$(MODEL_DIR)/faults/$*.m; \
	[ -n "$$model" ] || { echo "model fault $*: not defined"; exit 1; }; \
	sed -E "s/^(  $$name +:) (true|false);/\1 $$value;/" model/$$model.m > $$source; \
	grep -Eq "^  $$name +: $$value;" $$source || { echo "model fault $*: $$name not set"; exit 1; }; \
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off $(RUMUR_FLAGS_$(word 1,$(FAULT_$*))) \
	  --output $(MODEL_DIR)/faults/$*.c $$source > /dev/null || exit 1; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/faults/$* $(MODEL_DIR)/faults/$*.c -lpthread || exit 1; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/faults/$* > $(MODEL_DIR)/faults/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] \
	   || ! grep -qF "$(EXPECT_$*)" $(MODEL_DIR)/faults/$*.log; then \
	  echo "model fault $*: FAILED, expected \"$(EXPECT_$*)\" (exit $$status)"; exit 1; \
	fi; \
	echo "model fault $*: fails as expected, $(EXPECT_$*)"

# ============================================================================
# Reference model
# ============================================================================

# The committed test inputs must be what the model writes today
model-vectors: model-rule-faults | $(MODEL_DIR)/cases
	$(PYTHON) model/mpp_model.py selftest
	$(PYTHON) model/mpp_model.py vectors $(MODEL_DIR)/cases
	diff -u tests/cases/hash_vectors.txt $(MODEL_DIR)/cases/hash_vectors.txt
	diff -u tests/cases/column_walk.txt $(MODEL_DIR)/cases/column_walk.txt
	diff -u tests/cases/error_summary.txt $(MODEL_DIR)/cases/error_summary.txt

# Each rule of STATUS.ERROR broken in turn must fail the selftest on the
# case that covers it: rule and case
RULE_FAULTS := CLEAR_NEEDS_BIT5:d EVENT_KEPT_AT_CLEAR:c SATURATED_EVENT_SETS:g ERRN_WRITE_KEEPS:f \
               WORD_WRITES_ONLY:e CORE_RESET_CLEARS:h

model-rule-faults: | $(MODEL_DIR)/faults
	@for fault in $(RULE_FAULTS); do \
	  rule=$${fault%%:*}; case=$${fault##*:}; log=$(MODEL_DIR)/faults/$$rule.log; \
	  if $(PYTHON) model/mpp_model.py selftest --fault $$rule > $$log 2>&1; then \
	    echo "model rule $$rule: FAILED, the selftest passed with the rule broken"; exit 1; fi; \
	  grep -q "selftest FAILED: error summary case $$case:" $$log \
	    || { cat $$log; echo "model rule $$rule: FAILED, expected a failure of case $$case"; exit 1; }; \
	  echo "model rule $$rule: $$(cat $$log)"; \
	done
