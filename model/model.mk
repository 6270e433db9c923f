# ============================================================
# model.mk : Murphi protocol models under rumur
# ============================================================

MODEL_BUILD   := build/model
MODEL_NAMES   := rdc_messages rdc_pipeline
MODEL_THREADS := 4
MODEL_TARGETS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model

$(MODEL_TARGETS:%=%.c): $(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_TARGETS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $<

# A run passes only with no error, no deadlock, no unproved liveness
# property and every cover hit, all of which give rumur a non-zero exit.
model: $(MODEL_TARGETS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  if ! $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log; then \
	    tail -n 60 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name FAILED"; \
	    exit 1; \
	  fi; \
	  grep -A 2 "State Space Explored" $(MODEL_BUILD)/$$name.log | tail -n 1; \
	  echo "model $$name passed in $$(( $$(date +%s) - start )) s"; \
	done
