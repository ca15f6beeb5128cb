# ============================================================================
# eco.mk : release 1.1 change on the routed 1.0 top level
# ============================================================================

ECO       := $(BUILD)/trg_top_eco
ECO_SRC   := $(BUILD)/eco
ECO_PATCH := eco/count.patch
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The 1.0 sources stay as they are. The patch is applied to a copy, which
# the change's synthesis, bench and sign-off configuration read.
$(ECO_SRC)/applied: $(ECO_PATCH) $(TOP_RTL) tb/trg_tb.sv model/trg_model.py model/make_cases.py $(wildcard tests/cases/*.hex)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO)/synth/trg_top.v: $(ECO_SRC)/applied $(TOP_SDC) tools/synth.tcl
	mkdir -p $(ECO)/synth
	$(call synthesize,trg_top,$(ECO)/synth,$(TOP_SDC),$(ECO_RTL),$(foreach sram,$(TOP_SRAMS),$(call sram_lib,$(sram),slow_1p08V_125C)),$(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))),trg_part)
	grep -E "^(cells|registers|area|worst)" $(ECO)/synth/results.txt

.PHONY: eco-synth
eco-synth: $(ECO)/synth/trg_top.v

# ----------------------------------------------------------------------------
# Changed registers and their cones
# ----------------------------------------------------------------------------

ECO_LEFS := $(CELL_LEF) $(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))) $(PART)/views/trg_part.lef

$(ECO)/cones.tcl: $(TOP)/synth/trg_top.v $(ECO)/synth/trg_top.v flow/trg_top_eco/cones.py
	python3 flow/trg_top_eco/cones.py $(TOP)/synth/trg_top.v $(ECO)/synth/trg_top.v $@ $(ECO_LEFS) \
	  | tee $(ECO)/synth/cones.txt | head -1

# ----------------------------------------------------------------------------
# Layout change on the routed 1.0 top level
# ----------------------------------------------------------------------------

ECO_SETUP := flow/trg_top_eco/setup.tcl $(TOP_SETUP)

# The cones are placed with every 1.0 cell held, and their nets are
# routed globally; then detailed routing and fill.
$(ECO)/7_1_patch.odb: $(TOP)/6_final.odb $(ECO)/cones.tcl flow/trg_top_eco/patch.tcl flow/common/scan_swap.tcl flow/common/strap_spacing.tcl $(ECO_SETUP)
	mkdir -p $(ECO)/logs
	$(call layout,flow/trg_top_eco/patch.tcl,$(ECO)/logs/7_1_patch.log)
	grep -E "^patch: [0-9]|^patch: output" $(ECO)/logs/7_1_patch.log

$(ECO)/7_2_route.odb: $(ECO)/7_1_patch.odb flow/trg_top_eco/route.tcl
	$(call layout,flow/trg_top_eco/route.tcl,$(ECO)/logs/7_2_route.log)
	grep -E "^(worst|tns)" $(ECO)/logs/7_2_route.log

$(ECO)/7_final.odb: $(ECO)/7_2_route.odb flow/trg_top_eco/finish.tcl
	$(call layout,flow/trg_top_eco/finish.tcl,$(ECO)/logs/7_final.log)
	grep -E "^(worst|tns|Design area)" $(ECO)/logs/7_final.log

$(ECO)/trg_top.gds: $(ECO)/7_final.odb $(TOP_PART_GDS) flow/common/stream_gds.py
	$(call stream_gds,$(ECO)/7_final.def,trg_top,$(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))) $(abspath $(TOP_PART_LEF)),$(foreach sram,$(TOP_SRAMS) $(PART_SRAM),$(call sram_gds,$(sram))) $(TOP_PART_GDS),$@,$(ECO)/logs/gds.log)
	tail -1 $(ECO)/logs/gds.log

$(ECO)/7_final.png: $(ECO)/7_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO)/7_final.def PICTURE=$@ \
	  PICTURE_SRAMS="$(TOP_SRAMS)" PICTURE_LEFS=$(TOP_PART_LEF) \
	  openroad -no_splash -exit flow/common/picture.tcl > $(ECO)/logs/7_final.picture.log 2>&1

.PHONY: eco-layout eco-gds
eco-layout: $(ECO)/7_final.odb
eco-gds: $(ECO)/trg_top.gds $(ECO)/7_final.png

# ----------------------------------------------------------------------------
# Own checks on the changed layout
# ----------------------------------------------------------------------------

ECO_CHECKS := $(BUILD)/checks_eco
ECO_FLAT   := FLAT_TOP_FOLDER=$(ECO) FLAT_TOP_STAGE=7_final FLAT_PART_STAGE=6_final FLAT_ESTIMATES=$(ECO_CHECKS)/parasitics
ECO_CHECK  := CHECK_MACROS="$(TOP_SRAMS)" CHECK_LEFS=$(TOP_PART_LEF)

.PHONY: eco-check-scan eco-check-reset eco-check-flat-timing eco-check-flat-clock eco-check-reset-timing \
        eco-check-targets eco-checks

eco-check-scan: $(CELL_MODELS)
	mkdir -p $(ECO_CHECKS)/scan_shift
	tclsh scripts/scan_shift.tcl $(ECO)/7_final.v $(ECO_CHECKS)/scan_shift/chains.f $(PART)/6_final.v
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) scripts/clock_gate_cell.sv $(SRAM_MODELS) \
	  $(ECO)/7_final.v $(PART)/6_final.v scripts/scan_shift.sv $$(cat $(ECO_CHECKS)/scan_shift/chains.f) \
	  > $(ECO_CHECKS)/scan_shift/files.f
	$(call simulate,$(ECO_CHECKS)/scan_shift/files.f,scan_shift,$(ECO_CHECKS)/scan_shift/sim.log)
	grep "^scan_shift:" $(ECO_CHECKS)/scan_shift/sim.log

# The four-state reset run on the patched RTL
eco-check-reset: $(ECO_SRC)/applied
	mkdir -p $(ECO_CHECKS)/reset_xcheck
	printf '%s\n' -DFUNCTIONAL $(ECO_SRC)/rtl/trg_pkg.sv $(filter-out $(ECO_SRC)/rtl/trg_pkg.sv,$(sort $(ECO_RTL) $(PART_RTL))) \
	  $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v $(SRAM_MODELS) scripts/reset_xcheck.sv \
	  > $(ECO_CHECKS)/reset_xcheck/files.f
	$(call simulate,$(ECO_CHECKS)/reset_xcheck/files.f,reset_xcheck,$(ECO_CHECKS)/reset_xcheck/sim.log)
	grep "^reset_xcheck:" $(ECO_CHECKS)/reset_xcheck/sim.log

eco-check-flat-timing:
	mkdir -p $(ECO_CHECKS)/flat
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(ECO_FLAT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(call layout,scripts/flat_timing.tcl,$(ECO_CHECKS)/flat/timing_$${mode}_$$corner.log) || status=1; \
	done; done; \
	grep "^flat:" $(ECO_CHECKS)/flat/timing_func_slow.log; \
	for log in $(ECO_CHECKS)/flat/timing_*.log; do grep "WNS\|^FAIL\|^boundary\|^flat_timing" $$log; done; \
	exit $$status

eco-check-reset-timing:
	mkdir -p $(ECO_CHECKS)/flat
	status=0; \
	for corner in slow fast; do \
	  $(ECO_FLAT) FLAT_CORNER=$$corner \
	    $(call layout,scripts/reset_timing.tcl,$(ECO_CHECKS)/flat/reset_$$corner.log) || status=1; \
	done; \
	grep -h "^PASS\|^FAIL" $(ECO_CHECKS)/flat/reset_slow.log $(ECO_CHECKS)/flat/reset_fast.log; \
	exit $$status

eco-check-flat-clock:
	mkdir -p $(ECO_CHECKS)/flat
	$(ECO_FLAT) FLAT_CORNER=slow $(call layout,scripts/flat_clock.tcl,$(ECO_CHECKS)/flat/clock.log)
	grep "clock:\|^note" $(ECO_CHECKS)/flat/clock.log

# Taps, hold buffers and region utilization, with the 1.0 limits
eco-check-targets: $(ECO)/7_final.odb
	mkdir -p $(ECO_CHECKS) $(ECO)/reports
	$(ECO_CHECK) CHECK_DB=$(ECO)/7_final.odb CHECK_SPEF=$(ECO)/7_final.spef CHECK_SDC=$(TOP_SDC) \
	  CHECK_LIBS="$(TOP_PART_LIBS)" CHECK_LIMIT=0.100 CHECK_OUT=$(ECO)/reports/taps.rpt \
	  $(call layout,scripts/tap_report.tcl,$(ECO_CHECKS)/taps.log)
	tail -1 $(ECO)/reports/taps.rpt
	$(ECO_CHECK) CHECK_DEF=$(ECO)/7_final.def CHECK_LIMIT=0.10 \
	  $(call layout,scripts/hold_buffers.tcl,$(ECO_CHECKS)/hold_buffers.log)
	grep -E "^(PASS|FAIL)" $(ECO_CHECKS)/hold_buffers.log
	$(ECO_CHECK) CHECK_DEF=$(ECO)/7_final.def CHECK_TARGET=0.52 \
	  CHECK_REGIONS="$$(tr '\n' ' ' < $(ECO)/reports/regions.txt)" \
	  $(PNR) -no_splash -exit scripts/utilization.tcl > $(ECO_CHECKS)/utilization.log 2>&1 || true
	grep -E "^(PASS|FAIL)" $(ECO_CHECKS)/utilization.log

# Every check runs before the verdict.
eco-checks:
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	for check in eco-check-reset eco-check-scan eco-check-flat-timing eco-check-flat-clock eco-check-reset-timing eco-check-targets; do \
	  if $(MAKE) --no-print-directory $$check > $(ECO_CHECKS)/$$check.log 2>&1; \
	  then echo "PASS $$check"; else echo "FAIL $$check, see $(ECO_CHECKS)/$$check.log"; status=1; fi; \
	done; \
	exit $$status
