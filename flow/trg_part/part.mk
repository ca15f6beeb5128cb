# ============================================================================
# part.mk : build steps of the scoring partition
# ============================================================================

# The grade names the level: trg_part at 7.0 ns, trg_part_160 at 6.25 ns,
# and trg_part_lp, the power-recovered derivative at 7.0 ns, which is built
# from the patched copy of the sources and keeps the 7.0 ns constraints.
# The folded, single-port and self-test derivatives place the released
# derivative partition.
PART_GRADE := $(patsubst _bist,_lp,$(patsubst _sp,_lp,$(patsubst _folded,_lp,$(GRADE))))
PART_LEVEL := trg_part$(PART_GRADE)
PART       := $(BUILD)/$(PART_LEVEL)
PART_SRAM  := RM_IHPSG13_1P_64x64_c2_bm_bist
PART_SRC   := $(if $(filter _lp,$(PART_GRADE)),$(BUILD)/src_lp/)
PART_RTL   := $(addprefix $(PART_SRC),rtl/trg_pkg.sv rtl/clk_gate.sv rtl/mem_template.sv \
              rtl/part_cfg.sv rtl/part_hop.sv rtl/part_lane.sv rtl/part_merge.sv \
              rtl/part_weights.sv rtl/part_window.sv rtl/trg_part.sv)
PART_SDC   := constraints/$(patsubst %_lp,%,$(PART_LEVEL)).func.sdc
PART_SETUP := flow/common/setup.tcl flow/trg_part/setup.tcl

export PART_LEVEL

# Every stage of the partition on eight threads, as its released layouts
# were built, whichever target asks for it
PART_THREADS := 8

$(PART)/synth/trg_part.v $(PART)/1_floorplan.odb $(PART)/2_pdn.odb $(PART)/3_1_global.odb \
$(PART)/3_2_timing.odb $(PART)/3_3_place.odb $(PART)/4_clock.odb $(PART)/5_1_grt.odb \
$(PART)/5_2_route.odb $(PART)/6_final.odb: THREADS := $(PART_THREADS)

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

$(PART)/3_3_place.odb: $(PART)/3_2_timing.odb flow/common/spares.tcl flow/common/pin_diodes.tcl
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

# The views are taken from the final routed database, each corner in a
# session of its own.
PART_VIEW_STAGE := 6_final

$(PART)/views/trg_part.lef: $(PART)/$(PART_VIEW_STAGE).odb flow/common/routed_views.tcl
	mkdir -p $(PART)/views
	LEVEL_SETUP=flow/trg_part/setup.tcl VIEW=lef VIEW_STAGE=$(PART_VIEW_STAGE) \
	  $(call layout,flow/common/routed_views.tcl,$(PART)/logs/views_lef.log)

# The views that the top's layout flow reads, from the flow's extraction
# at nominal RC, as release 1.0 was built
$(PART)/views/trg_part_%.lib: $(PART)/$(PART_VIEW_STAGE).odb flow/common/routed_views.tcl $(PART)/views/trg_part.view.sdc
	LEVEL_SETUP=flow/trg_part/setup.tcl VIEW=$* VIEW_STAGE=$(PART_VIEW_STAGE) \
	  $(call layout,flow/common/routed_views.tcl,$(PART)/logs/views_$*.log)

# Sign-off's extraction of the routed partition, one SPEF a corner at that
# corner's own RC. Sign-off reads the final DEF and empties its folder on
# every run, so the log is kept beside the layout's.
PART_RC        := $(BUILD)/signoff/$(PART_LEVEL)_rc
PART_SPEF_slow := $(PART_RC)/parasitics/slow_1p08V_125C.spef
PART_SPEF_typ  := $(PART_RC)/parasitics/typ_1p20V_25C.spef
PART_SPEF_fast := $(PART_RC)/parasitics/fast_1p32V_m40C.spef
PART_SPEFS     := $(PART_SPEF_slow) $(PART_SPEF_typ) $(PART_SPEF_fast)

# The extraction reads no budget, so a change of the configuration's port
# budgets must not extract the released layout again.
$(PART_SPEFS) &: $(PART)/6_final.odb
	mkdir -p $(PART)/logs
	signoff run signoff/$(PART_LEVEL).toml --only parasitics -j $(THREADS) --out $(PART_RC) \
	  > $(PART)/logs/views_rc.log 2>&1 || (cat $(PART)/logs/views_rc.log; exit 1)
	tail -2 $(PART)/logs/views_rc.log
	ls -l $(PART_SPEFS)

# The clock port's driving cell would be counted into every arc.
$(PART)/views/trg_part.view.sdc: $(PART_SDC)
	mkdir -p $(PART)/views
	grep -v set_driving_cell $< > $@

# The views that sign-off and the hand-off read, from sign-off's extraction
$(PART)/views/signoff/trg_part_%.lib: $(PART)/$(PART_VIEW_STAGE).odb $(PART_SPEFS) $(PART)/views/trg_part.view.sdc flow/common/routed_views.tcl
	LEVEL_SETUP=flow/trg_part/setup.tcl VIEW=$* VIEW_STAGE=$(PART_VIEW_STAGE) VIEW_SPEF=$(PART_SPEF_$*) \
	  $(call layout,flow/common/routed_views.tcl,$(PART)/logs/views_signoff_$*.log)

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
part-views: $(PART)/views/trg_part.lef $(foreach corner,slow typ fast,$(PART)/views/trg_part_$(corner).lib $(PART)/views/signoff/trg_part_$(corner).lib)
part-picture: $(PART)/3_3_place.png
part-ci: $(PART)/3_1_global.checked $(PART)/3_1_global.floorplan part-check-bad part-check-scripts part-check-spares $(PART)/equiv/3_1_global.pass

# ----------------------------------------------------------------------------
# Clock tree, routing and final database
# ----------------------------------------------------------------------------

PART_REPAIR := flow/common/hold_margin.tcl flow/common/memory_clocks.tcl tools/layout_hooks.tcl

$(PART)/4_clock.odb: $(PART)/3_3_place.odb flow/trg_part/clock.tcl $(PART_REPAIR)
	$(call layout,flow/trg_part/clock.tcl,$(PART)/logs/4_clock.log)

# Global routing stops the flow when setup misses by more than a few
# tens of picoseconds, so that detailed routing starts only from a layout
# that nearly meets timing.
$(PART)/5_1_grt.odb: $(PART)/4_clock.odb flow/trg_part/route.tcl $(PART_REPAIR)
	ROUTE_STEP=global $(call layout,flow/trg_part/route.tcl,$(PART)/logs/5_1_grt.log)

$(PART)/5_2_route.odb: $(PART)/5_1_grt.odb
	ROUTE_STEP=detail $(call layout,flow/trg_part/route.tcl,$(PART)/logs/5_2_route.log)

$(PART)/6_final.odb: $(PART)/5_2_route.odb flow/trg_part/finish.tcl
	$(call layout,flow/trg_part/finish.tcl,$(PART)/logs/6_final.log)

# A change script on a routed stage, which saves it as the stage with _eco
# appended: make build/trg_part/6_final_eco.odb ECO_SCRIPT=...
$(PART)/%_eco.odb: THREADS := $(PART_THREADS)
$(PART)/%_eco.odb: $(PART)/%.odb flow/trg_part/eco.tcl $(ECO_SCRIPT)
	ECO_STAGE=$* ECO_SCRIPT=$(ECO_SCRIPT) $(call layout,flow/trg_part/eco.tcl,$(PART)/logs/$*_eco.log)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP  := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS     := $(CELL_DIR)/gds/sg13g2_stdcell.gds
sram_gds      = $(SRAM_DIR)/gds/$(1).gds

# The memories' layouts hold empty placeholder cells of their bit arrays.
SRAM_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# $(call stream_gds,def,top,macro lefs,macro gds files,gds,log)
stream_gds = $(PYTHON_EXE) flow/common/stream_gds.py --def $(1) --top $(2) \
  --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) --lef $(TECH_LEF) $(CELL_LEF) $(3) \
  --gds $(CELL_GDS) $(4) --allow-empty '$(SRAM_EMPTY)' --out $(5) > $(6) 2>&1 \
  || (tail -20 $(6); exit 1)

$(PART)/trg_part.gds: $(PART)/6_final.odb flow/common/stream_gds.py
	$(call stream_gds,$(PART)/6_final.def,trg_part,$(call sram_lef,$(PART_SRAM)),$(call sram_gds,$(PART_SRAM)),$@,$(PART)/logs/gds.log)
	tail -1 $(PART)/logs/gds.log

# ----------------------------------------------------------------------------
# Own targets: hold buffers, utilization, clock latency and skew
# ----------------------------------------------------------------------------

PART_CHECK := CHECK_MACROS=$(PART_SRAM)

$(PART)/reports/hold_buffers.txt: $(PART)/6_final.odb scripts/hold_buffers.tcl
	mkdir -p $(PART)/reports
	$(PART_CHECK) CHECK_DEF=$(PART)/6_final.def CHECK_LIMIT=0.10 \
	  $(call layout,scripts/hold_buffers.tcl,$(PART)/logs/hold_buffers.log)
	grep -E "^(PASS|FAIL)" $(PART)/logs/hold_buffers.log | tee $@

# A utilization off its target is listed as open, so it does not stop the
# flow; the report keeps its verdict.
$(PART)/reports/utilization.txt: $(PART)/6_final.odb scripts/utilization.tcl
	mkdir -p $(PART)/reports
	$(PART_CHECK) CHECK_DEF=$(PART)/6_final.def CHECK_TARGET=0.54 \
	  $(PNR) -no_splash -exit scripts/utilization.tcl > $(PART)/logs/utilization.log 2>&1 || true
	grep -E "^(PASS|FAIL)" $(PART)/logs/utilization.log | tee $@

# The partition's own tree may take what the top's tree leaves of the
# insertion delay target, 5.1 ns less 2.0 ns from root to tap.
$(PART)/reports/clock_%.txt: $(PART)/6_final.odb scripts/clock_latency.tcl $(PART_SDC)
	mkdir -p $(PART)/reports
	$(PART_CHECK) CHECK_DEF=$(PART)/6_final.def CHECK_SPEF=$(PART)/6_final.spef CHECK_SDC=$(PART_SDC) \
	  CHECK_CORNER=$* CHECK_SKEW_LIMIT=0.6 CHECK_LATENCY_LIMIT=3.1 CHECK_OUT=$(PART)/reports/clock_$*.tsv \
	  $(call layout,scripts/clock_latency.tcl,$(PART)/logs/clock_$*.log)
	grep -E "^(clock|PASS|FAIL)" $(PART)/logs/clock_$*.log | tee $@

# Room for two more flops on every clock leaf, on sign-off's extraction
$(PART)/reports/clock_room.txt: $(PART)/6_final.odb scripts/clock_room.tcl $(PART_SDC) $(PART_SPEFS)
	mkdir -p $(PART)/reports
	$(PART_CHECK) CHECK_DEF=$(PART)/6_final.def CHECK_SDC=$(PART_SDC) \
	  CHECK_SPEFS="slow $(PART_SPEF_slow) typ $(PART_SPEF_typ) fast $(PART_SPEF_fast)" \
	  CHECK_OUT=$@ $(call layout,scripts/clock_room.tcl,$(PART)/logs/clock_room.log)
	tail -1 $@

# Spare groups of the routed layout, listed for the hand-off. A group's
# cells lie within 40 um of its center, every row point within the reach
# of a group, and the spares take 0.5% to 2% of the cell area. A tie cell
# drives at most 20 pins, which is what a free group puts on its tie-low,
# so a change may take pins off a tie but never add one. The script holds
# a tree net that a used spare joins to the cells' Liberty fan-out limit.
SPARE_LIMITS := CHECK_SPARE_SPREAD=40 CHECK_SPARE_SHARE="0.5 2.0" CHECK_TIE_FANOUT=20

$(PART)/reports/spares.txt: $(PART)/6_final.odb scripts/spare_report.tcl
	mkdir -p $(PART)/reports
	$(PART_CHECK) $(SPARE_LIMITS) CHECK_SPARE_REACH=250 CHECK_DEF=$(PART)/6_final.def CHECK_OUT=$@ \
	  $(call layout,scripts/spare_report.tcl,$(PART)/logs/spares.log)
	tail -1 $(PART)/logs/spares.log

# The spare report must pass groups laid on free sites of the placed
# partition, and a change that uses one group's nand2 and flop0 legally.
# It must refuse a group without its xor2 beside a flop whose reset is
# tied low, a corner out of reach, a layout without groups, a tie-low
# with one pin too many, a used flop's reset on a full tree net and a used
# gate with an open input.
SPARE_CASES := $(PART)/spare_cases
SPARE_CASE   = $(PART_CHECK) $(SPARE_LIMITS) CHECK_SPARE_REACH=250 \
  CHECK_DEF=$(SPARE_CASES)/$(1).def CHECK_OUT=$(SPARE_CASES)/$(1).spares.txt

.PHONY: part-check-spares
part-check-spares: $(PART)/3_3_place.odb
	mkdir -p $(PART)/logs
	$(PYTHON_EXE) tests/cases/spare_report/make_spare_cases.py $(PART)/3_3_place.def $(SPARE_CASES)
	$(call SPARE_CASE,good) $(call layout,scripts/spare_report.tcl,$(PART)/logs/good.spares.log)
	tail -1 $(PART)/logs/good.spares.log
	$(call SPARE_CASE,used) $(call layout,scripts/spare_report.tcl,$(PART)/logs/used.spares.log)
	grep "^spares:\|^tree: .* spare pins\|^PASS" $(PART)/logs/used.spares.log
	grep -q "^spares: 2 used" $(PART)/logs/used.spares.log
	for case in bad far none tie reset floating; do \
	  if $(call SPARE_CASE,$$case) $(PNR) -no_splash -exit scripts/spare_report.tcl > $(PART)/logs/$$case.spares.log 2>&1; \
	    then echo "spare_report passed the $$case case"; exit 1; fi; \
	  grep "^fault\|^FAIL" $(PART)/logs/$$case.spares.log; \
	done
	grep -q "has no xor2" $(PART)/logs/bad.spares.log && grep -q "RESET_B on net" $(PART)/logs/bad.spares.log
	grep -q "^fault: reach" $(PART)/logs/far.spares.log
	grep -q "^fault: no spare groups" $(PART)/logs/none.spares.log
	grep -q "^fault: tie spare_[0-9]*_tielo drives" $(PART)/logs/tie.spares.log
	grep -q "^fault: reset net .*, spare pins spare_[0-9]*_flop0/RESET_B" $(PART)/logs/reset.spares.log
	grep -q "^fault: spare_[0-9]*_nand2 is used, but its B floats" $(PART)/logs/floating.spares.log

PART_TARGETS := $(PART)/reports/hold_buffers.txt $(PART)/reports/utilization.txt $(PART)/reports/clock_room.txt \
                $(PART)/reports/spares.txt \
                $(foreach corner,slow typ fast,$(PART)/reports/clock_$(corner).txt)

# Each script must refuse its bad input.
.PHONY: part-check-scripts
part-check-scripts:
	mkdir -p $(PART)/logs
	if CHECK_MACROS= CHECK_DEF=tests/cases/hold_buffers/bad_part.def \
	  $(PNR) -no_splash -exit scripts/hold_buffers.tcl > $(PART)/logs/bad.hold_buffers.log 2>&1; \
	  then echo "hold_buffers passed a bad layout"; exit 1; fi
	grep "^FAIL" $(PART)/logs/bad.hold_buffers.log
	if CHECK_MACROS= CHECK_DEF=tests/cases/utilization/bad_part.def CHECK_TARGET=0.54 \
	  $(PNR) -no_splash -exit scripts/utilization.tcl > $(PART)/logs/bad.utilization.log 2>&1; \
	  then echo "utilization passed a bad layout"; exit 1; fi
	grep "^FAIL" $(PART)/logs/bad.utilization.log
	if CHECK_MACROS= CHECK_DEF=tests/cases/clock_latency/bad_part.def CHECK_SDC=tests/cases/clock_latency/bad_part.sdc \
	  CHECK_CORNER=slow CHECK_SKEW_LIMIT=0.6 CHECK_LATENCY_LIMIT=3.1 \
	  $(PNR) -no_splash -exit scripts/clock_latency.tcl > $(PART)/logs/bad.clock_latency.log 2>&1; \
	  then echo "clock_latency passed a bad layout"; exit 1; fi
	grep "^FAIL" $(PART)/logs/bad.clock_latency.log

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------

.PHONY: part-clock part-route part-final part-targets part-gds part-signoff part-signoff-timing
part-clock: $(PART)/4_clock.odb
part-route: $(PART)/5_2_route.odb
part-final: $(PART)/6_final.odb
part-targets: $(PART_TARGETS)
part-gds: $(PART)/trg_part.gds part-views $(PART)/6_final.png part-targets

# The whole sign-off takes about six minutes and runs one at a time on
# the machine. Between layouts the timing groups alone serve.
part-signoff: part-gds
	signoff run signoff/$(PART_LEVEL).toml --out $(BUILD)/signoff/$(PART_LEVEL)

part-signoff-timing: $(PART)/6_final.odb
	signoff run signoff/$(PART_LEVEL).toml --only slack,electrical --out $(BUILD)/signoff/$(PART_LEVEL)_timing

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

.PHONY: part-early
part-early: $(PART)/3_3_place.odb
	signoff run signoff/$(PART_LEVEL).toml --early $(PART)/3_3_place.def --out $(BUILD)/signoff/$(PART_LEVEL)_early

# ----------------------------------------------------------------------------
# Budget arrivals
# ----------------------------------------------------------------------------

# The room that the routed partition leaves outside each budgeted port
# group, on sign-off's slow extraction, from which the budget set of
# release 3.0 is derived. Never part of sign-off.
.PHONY: budget-arrivals
budget-arrivals:
	mkdir -p $(PART)/reports
	for mode in func shift; do \
	  CELL_LIBRARY_DIR=$(PLATFORM_DIR) CHECK_MACROS=$(PART_SRAM) CHECK_DEF=$(PART)/6_final.def \
	    CHECK_SPEF=$(BUILD)/signoff/$(PART_LEVEL)/parasitics/slow_1p08V_125C.spef CHECK_SDC=constraints/trg_part.$$mode.sdc \
	    CHECK_CORNER=slow BUDGET_MODE=$$mode BUDGET_VIEW=partition BUDGET_CONFIG=signoff/$(PART_LEVEL).toml \
	    $(call layout,scripts/budget_arrivals.tcl,$(PART)/reports/arrivals_$$mode.log) || exit 1; \
	done
