# ============================================================
# scan.mk : scan shift simulation of the final netlists
# ============================================================

BUILD_DIR ?= build
SCAN_DIR  := $(BUILD_DIR)/scan

.PHONY: scan scan-rdc_chan scan-rdc_top

scan: scan-rdc_chan scan-rdc_top

# ------------------------------------------------------------
# Netlists and chain lists
# ------------------------------------------------------------
# The flow's final netlists by default, or a sign-off run's with
# CHAN_RUN and TOP_RUN. The chain lists are the scan stage's.
CHAN_NETLIST ?= $(if $(CHAN_RUN),$(CHAN_RUN)/layout/final.v,$(BUILD_DIR)/rdc_chan/eco.v)
TOP_NETLIST  ?= $(if $(TOP_RUN),$(TOP_RUN)/layout/final.v,$(BUILD_DIR)/rdc_top/$(rdc_top.last).v)
CHAN_CHAINS  ?= $(BUILD_DIR)/rdc_chan/scan.odb.chains
TOP_CHAINS   ?= $(BUILD_DIR)/rdc_top/cts.odb.chains

scan_netlists.rdc_chan := $(CHAN_NETLIST)
scan_netlists.rdc_top  := $(CHAN_NETLIST) $(TOP_NETLIST)
scan_lists.rdc_chan    := rdc_chan=$(CHAN_CHAINS)
scan_lists.rdc_top     := rdc_top=$(TOP_CHAINS) rdc_chan=$(CHAN_CHAINS)
scan_models.rdc_chan   := tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_32x46.sv
scan_models.rdc_top    := $(scan_models.rdc_chan) tb/models/fakeram7_64x256.sv

# ------------------------------------------------------------
# Cell models
# ------------------------------------------------------------
$(SCAN_DIR)/cells.v: tb/scan/cells.tcl flow/libraries.tcl
	@mkdir -p $(@D)
	OUT=$@ yosys -q -c tb/scan/cells.tcl > $(SCAN_DIR)/cells.log 2>&1 || { tail -20 $(SCAN_DIR)/cells.log; exit 1; }

# ------------------------------------------------------------
# Shift of one level
# ------------------------------------------------------------
# The chain table holds each chain's length and inversion, traced from
# the netlist. The simulation fails unless every chain passes.
define scan_level
$(SCAN_DIR)/$(1)/chains.hex: tb/scan/chains.py $(scan_netlists.$(1)) $(CHAN_CHAINS) $(if $(filter rdc_top,$(1)),$(TOP_CHAINS))
	@mkdir -p $$(@D)
	TOP=$(1) NETLISTS="$(scan_netlists.$(1))" CHAIN_LISTS="$(scan_lists.$(1))" OUT=$$@ python3 tb/scan/chains.py

$(SCAN_DIR)/$(1)/sim: $(SCAN_DIR)/cells.v tb/models/ICGx1_ASAP7_75t_R.sv $(scan_models.$(1)) $(scan_netlists.$(1)) \
  tb/scan/scan_shift.sv tb/scan/$(1)_scan_tb.sv
	@mkdir -p $$(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(1)_scan_tb \
	  --Mdir $(SCAN_DIR)/$(1)/obj -o ../sim $$^ > $(SCAN_DIR)/$(1)/build.log 2>&1 || \
	  { tail -20 $(SCAN_DIR)/$(1)/build.log; exit 1; }

$(SCAN_DIR)/$(1)/shift.log: $(SCAN_DIR)/$(1)/sim $(SCAN_DIR)/$(1)/chains.hex
	$(SCAN_DIR)/$(1)/sim +chains=$(SCAN_DIR)/$(1)/chains.hex > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@grep -q "^SCAN PASS" $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@

scan-$(1): $(SCAN_DIR)/$(1)/shift.log
	@grep "^chain\|^SCAN" $$<
endef

$(foreach level,rdc_chan rdc_top,$(eval $(call scan_level,$(level))))
