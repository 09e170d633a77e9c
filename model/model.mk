# Murphi models of the credit protocol and the tile pipeline, outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(MODEL_DIR)/../build/model
MODELS ?= ring_messages ring_progress tile_pipeline
MODEL_VARIANT ?= 0
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Wrong variants and the error each must stop on
MODEL_WRONG := \
  ring_messages:1:reserved slot came back to its owner occupied| \
  ring_messages:2:credits conserved| \
  ring_messages:3:credit field arrived full at its owner| \
  ring_messages:4:flit lost, repeated or out of order| \
  ring_messages:5:flit arrived at a full receive buffer| \
  ring_progress:1:head held a credit beyond the wait bound| \
  ring_progress:2:reserved slot came back to its owner occupied| \
  ring_progress:3:head held a credit beyond the wait bound| \
  ring_progress:4:head held a credit beyond the wait bound| \
  tile_pipeline:1:pool overdrawn| \
  tile_pipeline:2:new head inserted on the old head| \
  tile_pipeline:3:pool overdrawn

# Build model $(1) with VARIANT set to $(2) and run it. Leaves the log name in
# log, the verifier's exit code in status and its state count in summary.
define model_build_run
mkdir -p $(MODEL_BUILD); \
name="$(1)"_v"$(2)"; \
log=$(MODEL_BUILD)/$$name.log; \
sed "s/^  VARIANT: 0;\$$/  VARIANT: $(2);/" $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$$name.m || exit 1; \
grep -q "^  VARIANT: $(2);\$$" $(MODEL_BUILD)/$$name.m || { echo "model: $(1).m has no VARIANT line"; exit 1; }; \
rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
status=0; \
timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
summary=$$(grep -E '[0-9]+ states, [0-9]+ rules fired in' $$log | tail -1 | sed 's/^[[:space:]]*//')
endef

.PHONY: model model-wrong

model:
	@for m in $(MODELS); do \
	  $(call model_build_run,$$m,$(MODEL_VARIANT)); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$m variant $(MODEL_VARIANT): pass, $$summary"; \
	  else \
	    echo "model $$m variant $(MODEL_VARIANT): FAIL, exit $$status, log $$log"; \
	    grep -A2 'error trace for' $$log | grep -v '^[[:space:]]*$$' | tail -1; \
	    exit 1; \
	  fi; \
	done

# Every wrong variant must stop on its own error, which shows that each check
# can fail. A time-out or a different error fails the target.
model-wrong:
	@list='$(MODEL_WRONG)'; IFS='|'; set -f; for item in $$list; do \
	  IFS=' '; \
	  item=$$(echo "$$item" | sed 's/^[[:space:]]*//'); \
	  m=$${item%%:*}; rest=$${item#*:}; v=$${rest%%:*}; message=$${rest#*:}; \
	  $(call model_build_run,$$m,$$v); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -A2 'error trace for' $$log | grep -qF "$$message"; then \
	    echo "model $$m variant $$v: fails as it must, $$message, $$summary"; \
	  else \
	    echo "model $$m variant $$v: WRONG OUTCOME, exit $$status, log $$log"; \
	    exit 1; \
	  fi; \
	  IFS='|'; \
	done
