# ============================================================================
# bist_power.mk : power and IR drop of the routed top
# ============================================================================

# The self-test top is measured on its bench's bist run, from the release of
# the reset that starts BIST to bist_done. Every other top is measured on the
# workload run, which sign-off measures as well.
BIST_POWER_OUT       ?= $(CHECKS)/bist_power
BIST_POWER_RUN       ?= $(if $(filter _bist,$(GRADE)),bist,workload)
BIST_POWER_ACTIVITY  ?= $(BIST_POWER_OUT)/activity.vcd
BIST_POWER_DESIGN     = designs/$(TOP_LEVEL).json
BIST_POWER_LIMITS     = signoff/$(TOP_LEVEL).limits.toml
BIST_POWER_SCOPE     := power_window/bench/dut
BIST_POWER_PARTS     := u_part0 u_part1 u_part2 u_part3
BIST_POWER_ANNOTATED := 95

# Clock period, IR limit and supply layer of the level
BIST_POWER_PERIOD = $(shell jq -r '.clocks[] | select(.port == "clk") | .period_ns' $(BIST_POWER_DESIGN) 2>/dev/null)
BIST_POWER_LIMIT  = $(shell sed -n 's/^ir_drop_pct *= *//p' $(BIST_POWER_LIMITS) 2>/dev/null)
BIST_POWER_LAYER  = $(shell sed -n 's/^top_supply_layer *= *"\(.*\)"/\1/p' $(BIST_POWER_LIMITS) 2>/dev/null)
BIST_POWER_BENCH  = $(shell jq -r '.bench.files[]' $(BIST_POWER_DESIGN) 2>/dev/null)

# Sign-off's typical extraction where it was made from the current layout,
# else the flow's own at nominal RC
power_spef = $(shell if [ -f $(1) ] && ! [ $(2)/6_final.def -nt $(1) ]; then echo $(1); else echo $(2)/6_final.spef; fi)
BIST_POWER_TOP_SPEF  = $(call power_spef,$(BUILD)/signoff/$(TOP_LEVEL)/parasitics/$(rc_typ).spef,$(TOP))
BIST_POWER_PART_SPEF = $(call power_spef,$(PART_SPEF_typ),$(PART))
BIST_POWER_PART_LIB  = $(PART)/views/signoff/trg_part_typ.lib

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The check takes the levels as built and rebuilds none of them, so its
# inputs are listed with their sizes and dates in stamps that change only
# when an input does.
FORCE:

$(BIST_POWER_OUT)/netlists.txt: FORCE
	@mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); \
	ls -lL --time-style=+%s $(TOP)/6_final.v $(PART)/6_final.v $(BIST_POWER_DESIGN) $(BIST_POWER_BENCH) > $$new 2>&1; \
	cmp -s $$new $@ && rm $$new || mv $$new $@

$(BIST_POWER_OUT)/layouts.txt: FORCE
	@mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); \
	ls -lL --time-style=+%s $(TOP)/6_final.odb $(PART)/6_final.odb $(BIST_POWER_TOP_SPEF) $(BIST_POWER_PART_SPEF) \
	  $(BIST_POWER_PART_LIB) $(BIST_POWER_LIMITS) > $$new 2>&1; \
	cmp -s $$new $@ && rm $$new || mv $$new $@

# ----------------------------------------------------------------------------
# Activity of the run on the final netlists
# ----------------------------------------------------------------------------

# Cell models from Liberty, as in the scan check, since the kit's flops
# would race the clock tree's buffers in a netlist without delays. The
# harness stops the self-test run at bist_done.
$(BIST_POWER_OUT)/activity.vcd: THREADS := 1
$(BIST_POWER_OUT)/activity.vcd: $(BIST_POWER_OUT)/netlists.txt scripts/power_window.sv scripts/clock_gate_cell.sv $(CELL_MODELS)
	@rm -rf $(@D)/sim && mkdir -p $(@D)/sim
	@{ printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) scripts/clock_gate_cell.sv $(SRAM_MODELS) $(TOP)/6_final.v $(PART)/6_final.v; \
	  jq -r --arg run "$(BIST_POWER_RUN)" '(.bench.inc[] | "+incdir+" + .), .bench.files[], (.bench.plusargs[] | select(split(" ")[0] == "+test=" + $$run) | split(" ")[])' \
	    $(BIST_POWER_DESIGN); \
	  printf '%s\n' $(if $(filter bist,$(BIST_POWER_RUN)),-DPOWER_WINDOW_BIST) scripts/power_window.sv +power_vcd=$(@D)/sim/activity.vcd; } > $(@D)/sim/files.f
	@grep -q "^+test=$(BIST_POWER_RUN)$$" $(@D)/sim/files.f || { echo "FAIL activity: no $(BIST_POWER_RUN) run in $(BIST_POWER_DESIGN)"; exit 1; }
	$(call simulate,$(@D)/sim/files.f,power_window,$(@D)/sim/sim.log)
	@line=$$(grep "^power_window: begin" $(@D)/sim/sim.log); \
	period=$$(echo "$$line" | sed -n 's/.* period \([0-9.]*\) ns.*/\1/p'); \
	if [ -z "$$line" ]; then echo "FAIL activity: the $(BIST_POWER_RUN) run has no window"; grep "^power_window" $(@D)/sim/sim.log; exit 1; fi; \
	if ! awk -v run=$$period -v signed=$(BIST_POWER_PERIOD) 'BEGIN { exit !(signed > 0 && (run - signed) ^ 2 < 1e-6) }'; \
	  then echo "FAIL activity: the run's clock period $$period ns is not the design's $(BIST_POWER_PERIOD) ns"; exit 1; fi; \
	$(if $(filter bist,$(BIST_POWER_RUN)), \
	  grep -q "^power_window: bist_done at .*bist_fail 0$$" $(@D)/sim/sim.log \
	    || { echo "FAIL activity: BIST did not end passing"; grep "^power_window" $(@D)/sim/sim.log; exit 1; }, \
	  grep -qx "BENCH PASS" $(@D)/sim/sim.log || { echo "FAIL activity: the $(BIST_POWER_RUN) run failed"; exit 1; }); \
	echo "$${line#power_window: }" | tee $(@D)/window.txt
	@mv $(@D)/sim/activity.vcd $@

# ----------------------------------------------------------------------------
# Power of each partition from its own routed layout
# ----------------------------------------------------------------------------

# The four sessions share the eight threads. Each reads the whole dump for
# its own scope, so they run side by side.
BIST_POWER_PART_FILES := $(foreach instance,$(BIST_POWER_PARTS),$(BIST_POWER_OUT)/$(instance).tsv)

$(BIST_POWER_PART_FILES): THREADS := 2
$(BIST_POWER_PART_FILES) &: $(BIST_POWER_ACTIVITY) $(BIST_POWER_OUT)/layouts.txt scripts/bist_power.tcl
	@rm -f $(BIST_POWER_PART_FILES)
	@pids=""; \
	for instance in $(BIST_POWER_PARTS); do \
	  POWER_INSTANCE=$$instance POWER_DB=$(PART)/6_final.odb POWER_MACROS="$(PART_SRAM)" \
	  POWER_SPEF=$(BIST_POWER_PART_SPEF) POWER_ACTIVITY=$(BIST_POWER_ACTIVITY) POWER_SCOPE=$(BIST_POWER_SCOPE)/$$instance \
	  POWER_PERIOD=$(BIST_POWER_PERIOD) POWER_MIN_ANNOTATED=$(BIST_POWER_ANNOTATED) POWER_OUT=$(BIST_POWER_OUT)/$$instance.tsv \
	    $(call layout,scripts/bist_power.tcl,$(BIST_POWER_OUT)/$$instance.log) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^bist_power: u_part" $(foreach instance,$(BIST_POWER_PARTS),$(BIST_POWER_OUT)/$(instance).log); \
	exit $$status

# ----------------------------------------------------------------------------
# Power and IR drop of the top
# ----------------------------------------------------------------------------

$(BIST_POWER_OUT)/report.txt: $(BIST_POWER_PART_FILES) $(BIST_POWER_OUT)/layouts.txt scripts/bist_power.tcl
	POWER_DB=$(TOP)/6_final.odb POWER_MACROS="$(TOP_SRAMS)" POWER_LIBS=$(BIST_POWER_PART_LIB) \
	POWER_SPEF=$(BIST_POWER_TOP_SPEF) POWER_ACTIVITY=$(BIST_POWER_ACTIVITY) POWER_SCOPE=$(BIST_POWER_SCOPE) \
	POWER_PERIOD=$(BIST_POWER_PERIOD) POWER_MIN_ANNOTATED=$(BIST_POWER_ANNOTATED) POWER_OUT=$@ \
	POWER_PARTS="$(foreach instance,$(BIST_POWER_PARTS),$(instance) $(BIST_POWER_OUT)/$(instance).tsv)" \
	POWER_LIMIT=$(BIST_POWER_LIMIT) POWER_LAYER=$(BIST_POWER_LAYER) POWER_RUN=$(BIST_POWER_RUN) \
	POWER_WINDOW="$$(cat $(BIST_POWER_OUT)/window.txt 2>/dev/null || echo 'not simulated here')" \
	  $(call layout,scripts/bist_power.tcl,$(BIST_POWER_OUT)/top.log)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The verdict passes only with every line present and none failing.
.PHONY: bist-power bist-power-bad
bist-power: $(BIST_POWER_OUT)/report.txt
	@grep -E "^(PASS|FAIL)" $<
	@for item in "annotated top" power "ir VDD" "ir VSS" $(foreach instance,$(BIST_POWER_PARTS),"annotated $(instance)"); do \
	  grep -q "^PASS $$item:" $< || { echo "FAIL $$item: no passing line in $<"; exit 1; }; \
	done

# The activity of another design's scope leaves the top's pins unannotated,
# which the check must refuse.
BIST_POWER_BAD := tests/cases/bist_power/other_scope.vcd

bist-power-bad:
	@rm -rf $(BIST_POWER_OUT)/bad && mkdir -p $(BIST_POWER_OUT)/bad
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bist-power BIST_POWER_OUT=$(BIST_POWER_OUT)/bad BIST_POWER_ACTIVITY=$(BIST_POWER_BAD) \
	  > $(BIST_POWER_OUT)/bad/make.log 2>&1; then echo "bist_power passed the activity of another design"; exit 1; fi
	@grep "^FAIL annotated" $(BIST_POWER_OUT)/bad/make.log
