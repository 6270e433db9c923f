# ============================================================
# Makefile : build, test and sign-off of the read combiner
# ============================================================

NUM_THREADS ?= 4
LEVELS      := rdc_chan rdc_top

include flow/flow.mk
include model/model.mk
include eco/eco.mk
-include checks/checks.mk
-include timing/timing.mk
-include tb/scan/scan.mk

.PHONY: ci early formal formal-pick signoff own-checks clean

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
# The function checks of each level run beside the partition's flow.
CI_CHECKS := lock,design,bench,mutants,coverage

ci: $(addprefix check-,$(LEVELS)) chan-check four-state
	$(MAKE) early CHAN_VIEW_SOURCE=placed
	$(MAKE) top-synchronizers CHAN_VIEW_SOURCE=placed

check-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(NUM_THREADS) --out $(BUILD_DIR)/signoff/$*.ci

# The top's early run takes partition views of the placed partition
early: chan-place chan-views top-synth
	signoff run signoff/rdc_chan.toml --early $(BUILD_DIR)/rdc_chan/placed.odb -j $(NUM_THREADS) \
	  --out $(BUILD_DIR)/signoff/rdc_chan.early
	signoff run signoff/rdc_top.toml --early $(BUILD_DIR)/rdc_top/synth.v -j $(NUM_THREADS) \
	  --out $(BUILD_DIR)/signoff/rdc_top.early

# ------------------------------------------------------------
# Own verification
# ------------------------------------------------------------
formal:
	sby -f -j 2 --prefix $(BUILD_DIR)/formal/rdc_match formal/rdc_match.sby

# The return engine's one-hot pick (run P18) against the priority chain of
# commit b1d949d, both read from the history, so a shallow clone fails here.
PICK_GOLD ?= b1d949d
PICK_GATE ?= 04ba6ce
PICK_DIR  := $(BUILD_DIR)/formal/return_pick

formal-pick:
	@mkdir -p $(PICK_DIR)
	git show $(PICK_GOLD):rtl/rdc_return.sv | sed 's/^module rdc_return/module rdc_return_gold/' > $(PICK_DIR)/gold.sv
	git show $(PICK_GATE):rtl/rdc_return.sv | sed 's/^module rdc_return/module rdc_return_gate/' > $(PICK_DIR)/gate.sv
	env GOLD=$(PICK_DIR)/gold.sv GATE=$(PICK_DIR)/gate.sv yosys -q -l $(PICK_DIR)/proof.log -c formal/rdc_return_pick.tcl
	@grep -q "Equivalence successfully proven" $(PICK_DIR)/proof.log && echo "PASS  one-hot pick equals the priority chain"

# ------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------
# Both levels to GDS, the floorplan checks of the routed levels, the
# delivered partition views against those just written, the command on each
# level, then the own checks. A failed stage, check or sign-off run still
# leaves its report, so everything that can run does, and the target fails
# at the end (the partition's routed utilization fails its floorplan check:
# README). A level whose layout stops is signed off all the same, so its
# sign-off reports what is missing.
signoff:
	status=0; \
	$(MAKE) -k chan-gds chan-views top-gds || status=1; \
	$(MAKE) -k chan-final_check top-final_check || status=1; \
	$(MAKE) chan-views-check || status=1; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(NUM_THREADS) || status=1; \
	done; \
	$(MAKE) -j 4 own-checks || status=1; \
	exit $$status

own-checks: four-state checks-selftest timing scan

clean:
	rm -rf $(BUILD_DIR)/*
