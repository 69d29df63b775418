# Protocol models

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc

# Generate, compile and run one model.
# $(1) name, $(2) source, $(3) sed script for the variant, $(4) expected
# error text, or empty where the model must pass
define check_model
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): generating from $(notdir $(2))"
	@sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	@$(RUMUR) --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) \
		--output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
		echo "model $(1): FAIL, past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$(4)" ]; then \
		if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
			echo "model $(1): PASS, $$states in $$seconds s"; \
		else \
			grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | tail -1; \
			echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
		fi; \
	else \
		if [ $$status -ne 0 ] && grep -q '$(4)' $(MODEL_BUILD)/$(1).log; then \
			echo "model $(1): counterexample found as expected ($(4)), $$states in $$seconds s"; \
		else \
			echo "model $(1): FAIL, expected counterexample '$(4)' not found"; exit 1; \
		fi; \
	fi
endef

SLOT_MODEL := $(MODEL_SOURCE)/slot_protocol.m
PAIR_MODEL := $(MODEL_SOURCE)/bank_pair.m

.PHONY: model model-tools model-fixed model-counterexamples

model: model-fixed model-counterexamples
	@echo "model: all checks done"

# Install the model checker from Debian's packages where it is missing
model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: installing rumur"; \
		apt-get update -qq && apt-get install -y -qq rumur >/dev/null; }

model-fixed model-counterexamples: model-tools

model-fixed:
	$(call check_model,slot_protocol,$(SLOT_MODEL),,)
	$(call check_model,bank_pair_depth1,$(PAIR_MODEL),s/^  WQ_DEPTH: 2;/  WQ_DEPTH: 1;/,)
	$(call check_model,bank_pair_depth2,$(PAIR_MODEL),,)

# Each fix taken out again must give its counterexample.
model-counterexamples:
	$(call check_model,slot_protocol_no_join,$(SLOT_MODEL),s/^  JOIN_FIX: true;/  JOIN_FIX: false;/,repeated pass reads the final extrinsics)
	$(call check_model,slot_protocol_no_avail,$(SLOT_MODEL),s/^  NEW_AVAIL_FIX: true;/  NEW_AVAIL_FIX: false;/,deadlock)
	$(call check_model,slot_protocol_no_control,$(SLOT_MODEL),s/^  CONTROL_FIX: true;/  CONTROL_FIX: false;/,control value that CTRL does not hold)
	$(call check_model,slot_protocol_decoder_keeps,$(SLOT_MODEL),s/^  DECODER_ABANDONS: true;/  DECODER_ABANDONS: false;/,write stream taken for another codeword)
	$(call check_model,bank_pair_no_prefetch_fix,$(PAIR_MODEL),s/^  PREFETCH_FIX: true;/  PREFETCH_FIX: false;/,two prefetches drive the return lane)
	$(call check_model,bank_pair_short_drain,$(PAIR_MODEL),s/^  DRAIN_CYCLES: 5;/  DRAIN_CYCLES: 4;/,a drained slot holds no queued write)
	$(call check_model,bank_pair_tight_prefetch,$(PAIR_MODEL),s/^  PREFETCH_WAIT_MAX: 6;/  PREFETCH_WAIT_MAX: 2;/,prefetch misses its budget)
