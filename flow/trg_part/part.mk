# ============================================================================
# part.mk : build steps of the scoring partition
# ============================================================================

PART       := $(BUILD)/trg_part
PART_SRAM  := RM_IHPSG13_1P_64x64_c2_bm_bist
PART_RTL   := rtl/trg_pkg.sv rtl/clk_gate.sv rtl/mem_template.sv \
              $(sort $(wildcard rtl/part_*.sv)) rtl/trg_part.sv
PART_SDC   := constraints/trg_part.func.sdc
PART_SETUP := flow/common/setup.tcl flow/trg_part/setup.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(PART)/synth/trg_part.v: $(PART_RTL) $(PART_SDC) tools/synth.tcl
	mkdir -p $(PART)/synth
	$(call synthesize,trg_part,$(PART)/synth,$(PART_SDC),$(PART_RTL),$(call sram_lib,$(PART_SRAM),slow_1p08V_125C),$(call sram_lef,$(PART_SRAM)),)
	grep -E "^(cells|registers|area|worst)" $(PART)/synth/results.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(PART)/1_floorplan.odb: $(PART)/synth/trg_part.v flow/trg_part/floorplan.tcl flow/common/scan_swap.tcl $(PART_SETUP) $(PART_SDC)
	mkdir -p $(PART)/logs
	$(call layout,flow/trg_part/floorplan.tcl,$(PART)/logs/1_floorplan.log)

$(PART)/2_pdn.odb: $(PART)/1_floorplan.odb flow/trg_part/pdn.tcl
	$(call layout,flow/trg_part/pdn.tcl,$(PART)/logs/2_pdn.log)

$(PART)/3_1_global.odb: $(PART)/2_pdn.odb flow/trg_part/place.tcl flow/common/scan_stitch.tcl
	PLACE_STEP=global $(call layout,flow/trg_part/place.tcl,$(PART)/logs/3_1_global.log)

$(PART)/3_2_timing.odb: $(PART)/3_1_global.odb
	PLACE_STEP=timing $(call layout,flow/trg_part/place.tcl,$(PART)/logs/3_2_timing.log)

$(PART)/3_3_place.odb: $(PART)/3_2_timing.odb
	PLACE_STEP=detail $(call layout,flow/trg_part/place.tcl,$(PART)/logs/3_3_place.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Constraints that match nothing, unconstrained ends, macros off the grid or
# overlapping, and supply pins off the grid fail the step. Stages from the
# detailed placement on are held to a legal placement too.
$(PART)/%.checked: $(PART)/%.odb flow/common/check_stage.tcl
	LEVEL_SETUP=flow/trg_part/setup.tcl CHECK_STAGE=$* CHECK_LEGAL=$(if $(filter 3_3%,$*),1,0) \
	  $(call layout,flow/common/check_stage.tcl,$(PART)/logs/$*.check.log)
	! grep -E "STA-(036[0-9]|0473)" $(PART)/logs/$*.check.log
	touch $@

$(PART)/%.floorplan: $(PART)/%.odb scripts/check_floorplan.tcl flow/trg_part/targets.tcl
	CHECK_DEF=$(PART)/$*.def CHECK_TARGETS=flow/trg_part/targets.tcl CHECK_LEGAL=$(if $(filter 3_3%,$*),1,0) \
	  $(call layout,scripts/check_floorplan.tcl,$(PART)/logs/$*.floorplan.log)
	tail -3 $(PART)/logs/$*.floorplan.log
	touch $@

# The bad floorplan and the bad constraints must be refused.
.PHONY: part-check-bad
part-check-bad: $(PART)/3_1_global.odb
	if LEVEL_SETUP=flow/trg_part/setup.tcl CHECK_STAGE=3_1_global CHECK_LEGAL=0 \
	  CHECK_SDC=tests/cases/check_stage/bad_part.sdc \
	  $(PNR) -no_splash -exit flow/common/check_stage.tcl > $(PART)/logs/bad.check.log 2>&1 \
	  && ! grep -qE "STA-(036[0-9]|0473)" $(PART)/logs/bad.check.log; \
	  then echo "check_stage passed bad constraints"; exit 1; fi
	grep -E "^FAIL|STA-036" $(PART)/logs/bad.check.log
	mkdir -p $(PART)/logs
	if CHECK_DEF=tests/cases/check_floorplan/bad_part.def CHECK_TARGETS=flow/trg_part/targets.tcl CHECK_LEGAL=1 \
	  $(PNR) -no_splash -exit scripts/check_floorplan.tcl > $(PART)/logs/bad.floorplan.log 2>&1; \
	  then echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep "^FAIL" $(PART)/logs/bad.floorplan.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

PART_EQUIV_LIBS := $(CELL_LIB_slow) $(call sram_lib,$(PART_SRAM),slow_1p08V_125C)

$(PART)/equiv/%.pass: $(PART)/%.odb
	$(call equivalence,trg_part,$(PART)/equiv/$*,$(PART)/$*.v,$(PART)/synth/stages,$(PART_RTL),$(PART_EQUIV_LIBS),scan_out,scan_en 0)
	touch $@

# ----------------------------------------------------------------------------
# Views and picture
# ----------------------------------------------------------------------------

# The views follow the latest layout stage.
PART_VIEW_STAGE := 3_3_place

$(PART)/views/trg_part.lef: $(PART)/$(PART_VIEW_STAGE).odb flow/common/views.tcl
	LEVEL_SETUP=flow/trg_part/setup.tcl VIEW=lef VIEW_STAGE=$(PART_VIEW_STAGE) \
	  $(call layout,flow/common/views.tcl,$(PART)/logs/views_lef.log)

$(PART)/views/trg_part_%.lib: $(PART)/$(PART_VIEW_STAGE).odb flow/common/views.tcl $(PART_SDC)
	mkdir -p $(PART)/views
	grep -v set_driving_cell $(PART_SDC) > $(PART)/views/trg_part.view.sdc
	LEVEL_SETUP=flow/trg_part/setup.tcl VIEW=$* VIEW_STAGE=$(PART_VIEW_STAGE) \
	  $(call layout,flow/common/views.tcl,$(PART)/logs/views_$*.log)

# The router's database is not readable by the open tools, so the picture
# is drawn from the DEF.
$(PART)/%.png: $(PART)/%.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART)/$*.def PICTURE=$@ \
	  PICTURE_SRAMS=$(PART_SRAM) PICTURE_LEFS= \
	  openroad -no_splash -exit flow/common/picture.tcl > $(PART)/logs/$*.picture.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: part-synth part-floorplan part-place part-equiv part-views part-picture part-ci
part-synth: $(PART)/synth/trg_part.v
part-floorplan: $(PART)/2_pdn.odb
part-place: $(PART)/3_3_place.odb $(PART)/3_3_place.checked $(PART)/3_3_place.floorplan
part-equiv: $(PART)/equiv/3_3_place.pass
part-views: $(PART)/views/trg_part.lef $(foreach corner,slow typ fast,$(PART)/views/trg_part_$(corner).lib)
part-picture: $(PART)/3_3_place.png
part-ci: $(PART)/3_1_global.checked $(PART)/3_1_global.floorplan part-check-bad $(PART)/equiv/3_1_global.pass

# ----------------------------------------------------------------------------
# Clock tree and changes
# ----------------------------------------------------------------------------

$(PART)/4_clock.odb: $(PART)/3_3_place.odb flow/trg_part/clock.tcl
	$(call layout,flow/trg_part/clock.tcl,$(PART)/logs/4_clock.log)

.PHONY: part-clock
part-clock: $(PART)/4_clock.odb

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

.PHONY: part-early
part-early: $(PART)/3_3_place.odb
	signoff run signoff/trg_part.toml --early $(PART)/3_3_place.def
