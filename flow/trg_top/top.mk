# ============================================================================
# top.mk : build steps of the top level
# ============================================================================

TOP       := $(BUILD)/trg_top
TOP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_RTL   := rtl/trg_pkg.sv rtl/clk_gate.sv rtl/reset_sync.sv \
             rtl/mem_corr.sv rtl/mem_bank.sv rtl/mem_result.sv \
             rtl/in_rx.sv rtl/in_corr.sv rtl/fs_ctrl.sv rtl/col_gen.sv \
             rtl/cfg_ctrl.sv rtl/res_store.sv rtl/cand_sort.sv rtl/out_fmt.sv \
             rtl/trg_part.sv rtl/trg_top.sv
TOP_SDC   := constraints/trg_top.func.sdc
TOP_SETUP := flow/common/setup.tcl flow/trg_top/setup.tcl

# The partition's abstract once it is built, else a provisional one made
# from the partition's grid stage
TOP_PART_LEF := $(if $(wildcard $(PART)/views/trg_part.lef),$(PART)/views/trg_part.lef,$(TOP)/provisional/trg_part.lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition is a black box, since it is hardened on its own.
$(TOP)/synth/trg_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(TOP)/synth
	$(call synthesize,trg_top,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL),$(foreach sram,$(TOP_SRAMS),$(call sram_lib,$(sram),slow_1p08V_125C)),$(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))),trg_part)
	grep -E "^(cells|registers|area|worst)" $(TOP)/synth/results.txt

# ----------------------------------------------------------------------------
# Provisional partition abstract
# ----------------------------------------------------------------------------

$(TOP)/provisional/trg_part.lef: | $(PART)/2_pdn.odb
	mkdir -p $(TOP)/provisional $(TOP)/logs
	printf '%s\n' "read_db $(PART)/2_pdn.odb" "write_abstract_lef -bloat_occupied_layers $@" \
	  > $(TOP)/provisional/abstract.tcl
	$(call layout,$(TOP)/provisional/abstract.tcl,$(TOP)/logs/provisional.log)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(TOP)/1_floorplan.odb: $(TOP)/synth/trg_top.v $(TOP_PART_LEF) flow/trg_top/floorplan.tcl flow/common/scan_swap.tcl $(TOP_SETUP) $(TOP_SDC)
	mkdir -p $(TOP)/logs
	$(call layout,flow/trg_top/floorplan.tcl,$(TOP)/logs/1_floorplan.log)

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/trg_top/pdn.tcl
	$(call layout,flow/trg_top/pdn.tcl,$(TOP)/logs/2_pdn.log)

$(TOP)/3_1_global.odb: $(TOP)/2_pdn.odb flow/trg_top/place.tcl flow/common/scan_stitch.tcl
	PLACE_STEP=global $(call layout,flow/trg_top/place.tcl,$(TOP)/logs/3_1_global.log)

$(TOP)/3_2_timing.odb: $(TOP)/3_1_global.odb
	PLACE_STEP=timing $(call layout,flow/trg_top/place.tcl,$(TOP)/logs/3_2_timing.log)

$(TOP)/3_3_place.odb: $(TOP)/3_2_timing.odb
	PLACE_STEP=detail $(call layout,flow/trg_top/place.tcl,$(TOP)/logs/3_3_place.log)
	grep -E "^(worst|tns|Design area)" $(TOP)/logs/3_3_place.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The shared stage and floorplan checks, and sign-off's early run on the
# placed layout
$(TOP)/%.checked: $(TOP)/%.odb flow/common/check_stage.tcl
	LEVEL_SETUP=flow/trg_top/setup.tcl CHECK_STAGE=$* CHECK_LEGAL=$(if $(filter 3_3%,$*),1,0) \
	  $(call layout,flow/common/check_stage.tcl,$(TOP)/logs/$*.check.log)
	! grep -E "STA-(036[0-9]|0473)" $(TOP)/logs/$*.check.log
	touch $@

$(TOP)/%.floorplan: $(TOP)/%.odb scripts/check_floorplan.tcl flow/trg_top/targets.tcl
	CHECK_DEF=$(TOP)/$*.def CHECK_TARGETS=flow/trg_top/targets.tcl CHECK_LEGAL=$(if $(filter 3_3%,$*),1,0) \
	  $(call layout,scripts/check_floorplan.tcl,$(TOP)/logs/$*.floorplan.log)
	tail -3 $(TOP)/logs/$*.floorplan.log
	touch $@

$(TOP)/early.pass: $(TOP)/3_3_place.odb signoff/trg_top.toml $(TOP_SDC) constraints/trg_top.shift.sdc
	signoff run signoff/trg_top.toml --early $(TOP)/3_3_place.def > $(TOP)/logs/early.log 2>&1 \
	  || (tail -20 $(TOP)/logs/early.log; exit 1)
	tail -1 $(TOP)/logs/early.log
	touch $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(TOP)/3_3_place.png: $(TOP)/3_3_place.odb flow/trg_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=3_3_place \
	  openroad -no_splash -exit flow/trg_top/picture.tcl > $(TOP)/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-check top-early top-picture
top-synth: $(TOP)/synth/trg_top.v
top-floorplan: $(TOP)/2_pdn.odb
top-place: $(TOP)/3_3_place.odb
top-check: $(TOP)/3_3_place.checked $(TOP)/3_3_place.floorplan
top-early: $(TOP)/early.pass
top-picture: $(TOP)/3_3_place.png

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder shares the machine with the partition's runs.
TOP_ROUTE_THREADS := 6
TOP_REPAIR := flow/common/hold_margin.tcl tools/layout_hooks.tcl tools/route_hooks.tcl

$(TOP)/4_clock.odb: THREADS := $(TOP_ROUTE_THREADS)

$(TOP)/4_clock.odb: $(TOP)/3_3_place.odb flow/trg_top/clock.tcl $(TOP_REPAIR)
	$(call layout,flow/trg_top/clock.tcl,$(TOP)/logs/4_clock.log)
	grep -E "^clock: tap .* tree|^(worst|tns|Design area)" $(TOP)/logs/4_clock.log

.PHONY: top-clock
top-clock: $(TOP)/4_clock.odb
