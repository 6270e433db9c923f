# ============================================================
# timing.mk : flat timing and clock skew of both levels
# ============================================================

BUILD_DIR  ?= build
TIMING_DIR := $(BUILD_DIR)/timing
STA        := sta -no_init -exit

.PHONY: timing timing-flat timing-skew timing-flat-early timing-skew-early

timing: timing-flat timing-skew

# ------------------------------------------------------------
# Layouts
# ------------------------------------------------------------
# The flow's final files by default. CHAN_RUN and TOP_RUN name the output
# folders of sign-off runs, whose parasitics come one file per corner.
CHAN_NETLIST ?= $(if $(CHAN_RUN),$(CHAN_RUN)/layout/final.v,$(BUILD_DIR)/rdc_chan/eco.v)
TOP_NETLIST  ?= $(if $(TOP_RUN),$(TOP_RUN)/layout/final.v,$(BUILD_DIR)/rdc_top/$(rdc_top.last).v)
chan_spef     = $(if $(CHAN_RUN),$(CHAN_RUN)/parasitics/$(1).spef,$(BUILD_DIR)/rdc_chan/eco.spef)
top_spef      = $(if $(TOP_RUN),$(TOP_RUN)/parasitics/$(1).spef,$(BUILD_DIR)/rdc_top/$(rdc_top.last).spef)
chan_lib      = $(BUILD_DIR)/rdc_chan/rdc_chan.$(1).lib

# Settings and inputs of one corner
final_settings = CHAN_NETLIST=$(CHAN_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
                 CHAN_SPEF=$(call chan_spef,$(1)) TOP_SPEF=$(call top_spef,$(1)) \
                 CHAN_LIB=$(call chan_lib,$(1)) WITHOUT_SPEF=
final_inputs   = $(CHAN_NETLIST) $(TOP_NETLIST) $(call chan_spef,$(1)) $(call top_spef,$(1))

# Earlier stages, while no routed layout exists
# Netlists are written from the stage's databases and every wire is
# ideal, so these reports are for progress, never for sign-off.
EARLY_STAGE ?= placed
EARLY_DIR   := $(TIMING_DIR)/$(EARLY_STAGE)

# The database is named by its absolute path, which no flow rule matches,
# so make compares dates and never starts the flow from here.
$(EARLY_DIR)/%.v: $(abspath $(BUILD_DIR))/%/$(EARLY_STAGE).odb timing/netlist.tcl
	@mkdir -p $(@D)
	IN=$< OUT=$@ openroad -no_init -exit timing/netlist.tcl > $(EARLY_DIR)/$*.netlist.log 2>&1

early_settings = CHAN_NETLIST=$(EARLY_DIR)/rdc_chan.v TOP_NETLIST=$(EARLY_DIR)/rdc_top.v \
                 CHAN_LIB=$(call chan_lib,$(1)) WITHOUT_SPEF=1
early_inputs   = $(EARLY_DIR)/rdc_chan.v $(EARLY_DIR)/rdc_top.v

# ------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------
# A run fails only on what it could not read. Slack is judged over all
# runs together, so that every report is written first.
# Arguments: folder, mode, corner, settings, inputs.
define flat_run
$(1)/flat_$(2)_$(3).rpt: timing/flat.tcl timing/design.tcl flow/libraries.tcl constraints/rdc_top.$(2).sdc $(5)
	@mkdir -p $$(@D)
	@echo "== flat timing, $(2) $(3)"
	@env MODE=$(2) CORNER=$(3) REPORT=$$@.new $(4) $(STA) timing/flat.tcl > $(1)/flat_$(2)_$(3).log 2>&1 || \
	  { tail -20 $(1)/flat_$(2)_$(3).log; exit 1; }
	@mv $$@.new $$@
endef

FLAT_RUNS := func_slow func_fast shift_slow shift_fast
run_mode   = $(word 1,$(subst _, ,$(1)))
run_corner = $(word 2,$(subst _, ,$(1)))

$(foreach run,$(FLAT_RUNS),$(eval $(call flat_run,$(TIMING_DIR),$(call run_mode,$(run)),$(call run_corner,$(run)),\
  $(call final_settings,$(call run_corner,$(run))),$(call final_inputs,$(call run_corner,$(run))))))
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_run,$(EARLY_DIR),$(call run_mode,$(run)),$(call run_corner,$(run)),\
  $(call early_settings,$(call run_corner,$(run))),$(call early_inputs,$(call run_corner,$(run))))))

# One line a run: worst slack, TNS and failing endpoints of setup, then hold
%/flat_summary.txt: $(foreach run,$(FLAT_RUNS),%/flat_$(run).rpt)
	@awk 'BEGIN { printf "%-6s %-7s %10s %12s %8s %10s %12s %8s %s\n", \
	        "mode", "corner", "setup_wns", "setup_tns", "failing", "hold_wns", "hold_tns", "failing", "wires" } \
	      /^summary / { printf "%-6s %-7s %10s %12s %8s %10s %12s %8s %s\n", $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10; \
	        count++ } \
	      END { exit count != $(words $(FLAT_RUNS)) }' $^ > $@.new
	@mv $@.new $@

# A line that can't be read fails like a negative slack
flat_verdict = awk -v wires=$(2) 'NR == 1 { next } \
  NF != 9 || $$9 != wires || $$3 !~ /^-?[0-9.]+$$/ || $$6 !~ /^-?[0-9.]+$$/ || $$3 < 0 || $$6 < 0 { bad = 1 } \
  END { exit bad || NR != 1 + $(words $(FLAT_RUNS)) }' $(1) || { echo "error: flat timing fails, see $(1)"; exit 1; }

timing-flat: $(TIMING_DIR)/flat_summary.txt
	@cat $<
	@$(call flat_verdict,$<,spef)

timing-flat-early: $(EARLY_DIR)/flat_summary.txt
	@cat $<
	@$(call flat_verdict,$<,ideal)

# ------------------------------------------------------------
# Clock skew
# ------------------------------------------------------------
# Each level alone and flat, at every corner. A run fails when the skew
# or an SRAM clock pin is out of its limit; its report is left as .new.
SKEW_LEVELS  := rdc_chan rdc_top flat
SKEW_CORNERS := slow typical fast

skew_constraints.rdc_chan = constraints/rdc_chan.func.sdc
skew_constraints.rdc_top  = constraints/rdc_top.func.sdc $(call chan_lib,$(1))
skew_constraints.flat     = constraints/rdc_top.func.sdc

# Arguments: folder, level, corner, settings, inputs.
define skew_run
$(1)/skew_$(2)_$(3).rpt: timing/skew.tcl timing/design.tcl flow/libraries.tcl $(call skew_constraints.$(2),$(3)) $(5)
	@mkdir -p $$(@D)
	@echo "== clock skew, $(2) $(3)"
	@env LEVEL=$(2) CORNER=$(3) REPORT=$$@.new SKEW_LIMIT=$(SKEW_LIMIT) SRAM_MARGIN=$(SRAM_MARGIN) $(4) \
	  $(STA) timing/skew.tcl > $(1)/skew_$(2)_$(3).log 2>&1 || \
	  { tail -5 $(1)/skew_$(2)_$(3).log; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,$(SKEW_LEVELS),$(foreach corner,$(SKEW_CORNERS),$(eval $(call skew_run,$(TIMING_DIR),$(level),$(corner),\
  $(call final_settings,$(corner)),$(call final_inputs,$(corner))))))
$(foreach level,$(SKEW_LEVELS),$(foreach corner,$(SKEW_CORNERS),$(eval $(call skew_run,$(EARLY_DIR),$(level),$(corner),\
  $(call early_settings,$(corner)),$(call early_inputs,$(corner))))))

SKEW_REPORTS = $(foreach level,$(SKEW_LEVELS),$(foreach corner,$(SKEW_CORNERS),$(1)/skew_$(level)_$(corner).rpt))

%/skew_summary.txt: $(call SKEW_REPORTS,%)
	@awk 'BEGIN { printf "%-9s %-8s %8s %8s %8s %8s %-6s %s\n", \
	        "level", "corner", "min", "mean", "max", "skew", "wires", "verdict" } \
	      /^summary / { printf "%-9s %-8s %8s %8s %8s %8s %-6s %s\n", $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9; \
	        count++ } \
	      END { exit count != $(words $(call SKEW_REPORTS,x)) }' $^ > $@.new
	@mv $@.new $@

timing-skew: $(TIMING_DIR)/skew_summary.txt
	@cat $<

timing-skew-early: $(EARLY_DIR)/skew_summary.txt
	@cat $<

# ------------------------------------------------------------
# Clock arrivals on the tree's estimate against a global route
# ------------------------------------------------------------
# A measurement for the top's hold: how far each register's clock moves
# from the tree stage's estimate once its wires are routed (see
# timing/clock_route.tcl). The tree database is named by its absolute
# path, so this never starts the flow.
$(TIMING_DIR)/clock_route_rdc_top.txt: $(abspath $(BUILD_DIR))/rdc_top/cts.odb timing/clock_route.tcl flow/libraries.tcl
	@mkdir -p $(@D)
	@echo "== clock arrivals, estimate against global route"
	@env IN=$< OUT=$@.new BLOCK_LIB_FAST=$(call chan_lib,fast) openroad -no_init -exit timing/clock_route.tcl \
	  > $(TIMING_DIR)/clock_route_rdc_top.log 2>&1 || { tail -5 $(TIMING_DIR)/clock_route_rdc_top.log; exit 1; }
	@mv $@.new $@

.PHONY: timing-clock-route
timing-clock-route: $(TIMING_DIR)/clock_route_rdc_top.txt
	@sed -n '/^route minus estimate/,$$p' $(TIMING_DIR)/clock_route_rdc_top.log
