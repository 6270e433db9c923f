# ============================================================
# eco.mk : revision B sources patched from revision A
# ============================================================

BUILD_DIR ?= build
ECO_DIR   ?= eco
REV_B_DIR  = $(BUILD_DIR)/rdc_chan_b

.DELETE_ON_ERROR:

# ------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------
# A copy is remade when the hash of its sources and patch changes, never for
# a newer date alone, as in the flow's stages. The patch must apply exactly,
# so a change to revision A that moves a hunk stops the build.
# Arguments: name, files copied from the repository root, patch.
define eco_copy
$(REV_B_DIR)/$(1).hash: $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(REV_B_DIR)/$(1).log: $(REV_B_DIR)/$(1).hash
	@echo "== rdc_chan_b $(1)"
	@rm -rf $(REV_B_DIR)/$(1)
	@cp --parents $(2) $(REV_B_DIR)
	@patch -p1 -d $(REV_B_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath $(3)) > $$@ 2>&1 || { cat $$@; rm -f $$@; exit 1; }
endef

$(eval $(call eco_copy,rtl,$(sort $(wildcard rtl/*.sv)),$(ECO_DIR)/waiter_cap.patch))
$(eval $(call eco_copy,tb,tb/rdc_chan_tb.sv tb/models/ICGx1_ASAP7_75t_R.sv,$(ECO_DIR)/waiter_cap_tb.patch))
$(eval $(call eco_copy,formal,formal/rdc_match.sby formal/rdc_match_proof.sv,$(ECO_DIR)/waiter_cap_formal.patch))

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------
rtl-b: $(REV_B_DIR)/rtl.log $(REV_B_DIR)/tb.log $(REV_B_DIR)/formal.log

# The proof names its sources from the root of the copy
formal-b: rtl-b
	cd $(REV_B_DIR) && sby -f -j 2 --prefix formal_run/rdc_match formal/rdc_match.sby

FORCE:

.PHONY: rtl-b formal-b FORCE

# ------------------------------------------------------------
# Revision B netlist and the ECO's rehearsal
# ------------------------------------------------------------
# Revision B is synthesized with revision A's script and settings. The
# rehearsal adds the cap to revision A's synthesized netlist and compares
# every register, macro input and output with revision B's netlist, over
# random cycles and by an equivalence proof (ABC).
REV_B_RTL := $(addprefix $(REV_B_DIR)/,$(sort $(wildcard rtl/*.sv)))

$(REV_B_RTL): $(REV_B_DIR)/rtl.log ;

$(eval $(call stage,rdc_chan_b,synth,$(REV_B_DIR)/flow/rdc_chan/synth.v,\
  $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/libraries.tcl $(REV_B_RTL),\
  DESIGN=rdc_chan OUT_DIR=$(REV_B_DIR)/flow/rdc_chan RTL_FILES="$(REV_B_RTL)" $(rdc_chan.synth),\
  sh -c 'mkdir -p $(REV_B_DIR)/flow/rdc_chan && exec $(YOSYS) $(FLOW_DIR)/synth.tcl'))

define netlist_dump
$(1): $(2) $(ECO_DIR)/netlist_dump.py $(FLOW_DIR)/stage.py
	@mkdir -p $$(@D)
	env NETLIST=$(2) TOP=rdc_chan OUT=$$@ $(PYTHON_STAGE) $(ECO_DIR)/netlist_dump.py > $$@.log 2>&1
endef

$(eval $(call netlist_dump,$(REV_B_DIR)/rehearsal/revision_a.json,$(BUILD_DIR)/rdc_chan/synth.v))
$(eval $(call netlist_dump,$(REV_B_DIR)/rehearsal/revision_b.json,$(REV_B_DIR)/flow/rdc_chan/synth.v))

eco-b-rehearsal: $(REV_B_DIR)/rehearsal/revision_a.json $(REV_B_DIR)/rehearsal/revision_b.json
	$(PYTHON_EXE) $(ECO_DIR)/waiter_cap.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $^ \
	  $(REV_B_DIR)/rehearsal/report.txt

.PHONY: eco-b-rehearsal
