# ============================================================
# Makefile : build, test and sign-off of the read combiner
# ============================================================

NUM_THREADS ?= 4
LEVELS      := rdc_chan rdc_top

include flow/flow.mk
include model/model.mk
include eco/eco.mk

.PHONY: ci early formal signoff clean

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
# The function checks of each level run beside the partition's flow.
CI_CHECKS := lock,design,bench,mutants

ci: $(addprefix check-,$(LEVELS)) chan-check early

check-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(NUM_THREADS) --out $(BUILD_DIR)/signoff/$*.ci

early: chan-place chan-views top-synth
	signoff run signoff/rdc_chan.toml --early $(BUILD_DIR)/rdc_chan/placed.odb -j $(NUM_THREADS)
	signoff run signoff/rdc_top.toml --early $(BUILD_DIR)/rdc_top/synth.v -j $(NUM_THREADS)

# ------------------------------------------------------------
# Own verification
# ------------------------------------------------------------
formal:
	sby -f -j 2 --prefix $(BUILD_DIR)/formal/rdc_match formal/rdc_match.sby

# ------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------
signoff: chan-place top-place
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml -j $(NUM_THREADS) &&) true

clean:
	rm -rf $(BUILD_DIR)/*
