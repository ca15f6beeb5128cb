# ============================================================================
# top.mk : build steps of the top level
# ============================================================================

# The grade names the level: trg_top at 7.0 ns, trg_top_160 at 6.25 ns,
# trg_top_lp, the power-recovered derivative at 7.0 ns, its folded and
# single-port derivatives trg_top_folded and trg_top_sp, and trg_top_bist,
# the power-recovered derivative with its memory self-test.
TOP_LEVEL := trg_top$(GRADE)
TOP       := $(BUILD)/$(TOP_LEVEL)

# The single-port derivative stores frames in single-port banks.
TOP_BANK  := $(if $(filter _sp,$(GRADE)),RM_IHPSG13_1P_256x16_c2_bm_bist,RM_IHPSG13_2P_256x16_c2_bm_bist)
TOP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist $(TOP_BANK) \
             RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_RTL   := rtl/trg_pkg.sv rtl/clk_gate.sv rtl/reset_sync.sv \
             rtl/mem_corr.sv rtl/mem_bank$(if $(filter _sp,$(GRADE)),_sp).sv rtl/mem_result.sv \
             rtl/in_rx.sv rtl/in_corr.sv rtl/fs_ctrl.sv rtl/col_gen.sv \
             rtl/cfg_ctrl.sv rtl/res_store.sv rtl/cand_sort.sv rtl/out_fmt.sv \
             rtl/trg_part.sv rtl/trg_top.sv
TOP_CONSTRAINTS := constraints/$(patsubst %_sp,%,$(patsubst %_folded,%,$(patsubst %_lp,%,$(TOP_LEVEL))))

# The self-test's controllers, and its own constraints read after the 7.0 ns
# levels' in one file of each mode, since several steps take only one.
ifeq ($(GRADE),_bist)
TOP_RTL := $(filter-out rtl/trg_part.sv rtl/trg_top.sv,$(TOP_RTL)) \
           rtl/bist_in.sv rtl/bist_out.sv rtl/bist_cfg.sv rtl/trg_part.sv rtl/trg_top.sv
TOP_CONSTRAINTS := $(TOP)/constraints/trg_top

$(TOP_CONSTRAINTS).%.sdc: constraints/trg_top.%.sdc constraints/trg_top_bist.%.sdc
	mkdir -p $(@D)
	cat $^ > $@
endif
TOP_SDC   := $(TOP_CONSTRAINTS).func.sdc

# The grade's top carries the function of release 2.1: its own units come
# from the patched copy of the sources, and the files that it shares with
# the partition from the paths that the partition's own run reads. The
# derivative's sources are those of 2.1 with the release 2.3 patch, the
# single-port derivative's those with the release 3.1 and 3.3 patches, and the
# self-test's those with the release 3.2 patch.
SRC_21    := $(BUILD)/src_2.1
SRC_LP    := $(BUILD)/src_lp
SRC_SP    := $(BUILD)/src_sp
SRC_BIST  := $(BUILD)/src_bist
GRADE_SRC := $(if $(filter _lp _folded,$(GRADE)),$(SRC_LP),$(if $(filter _sp,$(GRADE)),$(SRC_SP),$(if $(filter _bist,$(GRADE)),$(SRC_BIST),$(SRC_21))))
ifneq ($(GRADE),)
TOP_RTL := $(foreach file,$(TOP_RTL),$(if $(filter $(PART_SRC)$(file),$(PART_RTL)),$(PART_SRC)$(file),$(GRADE_SRC)/$(file)))

$(SRC_21)/applied: $(SRC_21).sha256
	$(MAKE) --no-print-directory GRADE= eco-sources

# A copied file keeps its date while its content stays. The empty recursive
# recipe makes make read that date again after the copy, under make -n as
# well, so synthesis follows only the files that changed.
$(sort $(filter $(GRADE_SRC)/%,$(TOP_RTL) $(PART_RTL))): $(GRADE_SRC)/applied
	+@
endif

# The copies follow the content of their inputs, not their dates. Each
# digest is rewritten only when it changes, and is worked out under make -n
# as well. A copy is written to a scratch folder and synchronized by
# checksum, so unchanged files keep their dates and nothing that reads only
# them is rebuilt. Each digest is written to a file of its own process
# first, since two make runs in one checkout may work it out at once.
$(SRC_21).sha256: FORCE
	+@set -o pipefail; mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); \
	find eco/release-2.1.patch rtl tb model tests/cases -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum > $$new; \
	cmp -s $$new $@ && rm $$new || mv $$new $@

$(SRC_LP).sha256: $(SRC_21).sha256 FORCE
	+@new=$$(mktemp $@.XXXXXX); { cat $<; sha256sum eco/release-2.3.patch; } > $$new; \
	cmp -s $$new $@ && rm $$new || mv $$new $@

$(SRC_SP).sha256: $(SRC_LP).sha256 FORCE
	+@new=$$(mktemp $@.XXXXXX); { cat $<; sha256sum eco/release-3.1.patch eco/release-3.3.patch; } > $$new; \
	cmp -s $$new $@ && rm $$new || mv $$new $@

$(SRC_BIST).sha256: $(SRC_LP).sha256 FORCE
	+@new=$$(mktemp $@.XXXXXX); { cat $<; sha256sum eco/release-3.2.patch; } > $$new; \
	cmp -s $$new $@ && rm $$new || mv $$new $@

FORCE:

$(SRC_LP)/applied: $(SRC_LP).sha256 | $(SRC_21)/applied
	set -e; scratch=$$(mktemp -d $(SRC_LP).new.XXXXXX); \
	cp -r $(SRC_21)/rtl $(SRC_21)/tb $(SRC_21)/model $(SRC_21)/tests $$scratch/; \
	patch -d $$scratch -p1 --quiet --no-backup-if-mismatch < eco/release-2.3.patch; \
	rsync -rc --delete --exclude=/applied $$scratch/ $(SRC_LP)/; \
	rm -rf $$scratch
	touch $@

$(SRC_SP)/applied: $(SRC_SP).sha256 | $(SRC_LP)/applied
	set -e; scratch=$$(mktemp -d $(SRC_SP).new.XXXXXX); \
	cp -r $(SRC_LP)/rtl $(SRC_LP)/tb $(SRC_LP)/model $(SRC_LP)/tests $$scratch/; \
	patch -d $$scratch -p1 --quiet --no-backup-if-mismatch < eco/release-3.1.patch; \
	patch -d $$scratch -p1 --quiet --no-backup-if-mismatch < eco/release-3.3.patch; \
	rsync -rc --delete --exclude=/applied $$scratch/ $(SRC_SP)/; \
	rm -rf $$scratch
	touch $@

$(SRC_BIST)/applied: $(SRC_BIST).sha256 | $(SRC_LP)/applied
	set -e; scratch=$$(mktemp -d $(SRC_BIST).new.XXXXXX); \
	cp -r $(SRC_LP)/rtl $(SRC_LP)/tb $(SRC_LP)/model $(SRC_LP)/tests $$scratch/; \
	patch -d $$scratch -p1 --quiet --no-backup-if-mismatch < eco/release-3.2.patch; \
	rsync -rc --delete --exclude=/applied $$scratch/ $(SRC_BIST)/; \
	rm -rf $$scratch
	touch $@

.PHONY: lp-sources sp-sources bist-sources
lp-sources: $(SRC_LP)/applied
sp-sources: $(SRC_SP)/applied
bist-sources: $(SRC_BIST)/applied
TOP_SETUP := flow/common/setup.tcl flow/trg_top/setup.tcl flow/trg_top/fences.tcl

# Partition budgets of the repair. trg_top_lp keeps the set that its 2.3
# layout was built with, so that its stages stay as released.
PART_BUDGETS := $(if $(filter _lp,$(GRADE)),flow/trg_top/part_budgets_2.3.toml,signoff/$(PART_LEVEL).toml)
export PART_BUDGETS

export TOP_LEVEL

# The partition's abstract once it is built, else a provisional one made
# from the partition's grid stage
TOP_PART_LEF := $(if $(wildcard $(PART)/views/trg_part.lef),$(PART)/views/trg_part.lef,$(TOP)/provisional/trg_part.lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition is a black box, since it is hardened on its own. The top
# units keep their names on their cells, so that the floorplan fences them.
TOP_UNITS := in_rx in_corr fs_ctrl col_gen cfg_ctrl res_store cand_sort out_fmt
ifeq ($(GRADE),_bist)
TOP_UNITS += bist_in bist_out bist_cfg
endif

$(TOP)/synth/trg_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(TOP)/synth
	$(call synthesize,trg_top,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL),$(foreach sram,$(TOP_SRAMS),$(call sram_lib,$(sram),slow_1p08V_125C)),$(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))),trg_part,$(TOP_UNITS))
	grep -E "^(cells|registers|area|worst)" $(TOP)/synth/results.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The routed netlist against the RTL, with the partitions as boxes. Scan
# and test inputs are held at 0, and the partitions' scan inputs, which
# only the layout's chain segments feed, are left open on both sides.
TOP_EQUIV_RTL  := $(filter-out rtl/trg_part.sv,$(TOP_RTL))
TOP_EQUIV_LIBS := $(CELL_LIB_slow) $(foreach sram,$(TOP_SRAMS),$(call sram_lib,$(sram),slow_1p08V_125C)) $(abspath $(PART)/views/trg_part_slow.lib)

$(TOP)/equiv/%.pass: $(TOP)/%.odb
	$(call equivalence,trg_top,$(TOP)/equiv/$*,$(TOP)/$*.v,$(TOP)/synth/stages,$(TOP_EQUIV_RTL),$(TOP_EQUIV_LIBS),scan_out,scan_en 0 test_mode 0,trg_part.scan_in)
	touch $@

.PHONY: top-equiv
top-equiv: $(TOP)/equiv/6_final.pass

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

# The folded and single-port derivatives have floorplans and H-trees of
# their own.
TOP_FLOW := flow/$(if $(filter _folded,$(GRADE)),trg_top_folded,$(if $(filter _sp,$(GRADE)),trg_top_sp,trg_top))

# The self-test's top keeps the 2.3 floorplan and is held to targets of its
# own.
TOP_FLOOR_TARGETS := $(if $(filter _bist,$(GRADE)),flow/trg_top_bist,$(TOP_FLOW))/targets.tcl

$(TOP)/1_floorplan.odb: $(TOP)/synth/trg_top.v $(TOP_PART_LEF) $(wildcard $(PART)/views/signoff/trg_part_*.lib) $(TOP_FLOW)/floorplan.tcl flow/trg_top/pins_2.0.txt flow/common/scan_swap.tcl $(TOP_SETUP) $(TOP_SDC)
	mkdir -p $(TOP)/logs
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP)/logs/1_floorplan.log)

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/trg_top/pdn.tcl
	$(call layout,flow/trg_top/pdn.tcl,$(TOP)/logs/2_pdn.log)

# The folded top's partition hops are estimated from the floorplan's wires
# and held to the budget set before placement starts.
TOP_HOPS := $(if $(filter _folded,$(GRADE)),$(TOP)/reports/hops.txt)

$(TOP)/reports/hops.txt: $(TOP)/2_pdn.odb scripts/hop_estimate.tcl $(PART_BUDGETS)
	mkdir -p $(TOP)/reports
	LEVEL_SETUP=flow/trg_top/setup.tcl CHECK_DEF=$(TOP)/2_pdn.def CHECK_BUDGETS=$(PART_BUDGETS) \
	  $(call layout,scripts/hop_estimate.tcl,$(TOP)/logs/hops.log)
	grep -E "^(PASS|FAIL) hops|^hop_estimate" $(TOP)/logs/hops.log | tee $@

# The released budget set leaves the turn too little wire.
.PHONY: top-check-hops
top-check-hops:
	mkdir -p $(TOP)/logs
	if LEVEL_SETUP=flow/trg_top/setup.tcl CHECK_DEF=$(TOP)/2_pdn.def CHECK_BUDGETS=flow/trg_top/part_budgets_2.3.toml \
	  $(PNR) -no_splash -exit scripts/hop_estimate.tcl > $(TOP)/logs/bad.hops.log 2>&1; \
	  then echo "hop_estimate passed the released budget set on the turn"; exit 1; fi
	grep "^FAIL hops: u_part1 to u_part2" $(TOP)/logs/bad.hops.log

$(TOP)/3_1_global.odb: $(TOP)/2_pdn.odb flow/trg_top/place.tcl flow/trg_top/unit_box.tcl flow/common/scan_stitch.tcl $(TOP_HOPS)
	PLACE_STEP=global $(call layout,flow/trg_top/place.tcl,$(TOP)/logs/3_1_global.log)

$(TOP)/3_2_timing.odb: $(TOP)/3_1_global.odb
	PLACE_STEP=timing $(call layout,flow/trg_top/place.tcl,$(TOP)/logs/3_2_timing.log)

$(TOP)/3_3_place.odb: $(TOP)/3_2_timing.odb flow/common/spares.tcl
	PLACE_STEP=detail $(call layout,flow/trg_top/place.tcl,$(TOP)/logs/3_3_place.log)
	grep -E "^(worst|tns|Design area)" $(TOP)/logs/3_3_place.log

# The signal pins of the routed 2.0 top, which the grade's floorplan keeps.
# The table is committed; this target writes it again from that layout and
# is never part of sign-off.
.PHONY: pin-table
pin-table:
	$(PYTHON_EXE) scripts/pin_table.py --def $(BUILD)/trg_top/6_final.def \
	  --source "the routed top of release 2.0" --out flow/trg_top/pins_2.0.txt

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

$(TOP)/%.floorplan: $(TOP)/%.odb scripts/check_floorplan.tcl $(TOP_FLOOR_TARGETS)
	CHECK_DEF=$(TOP)/$*.def CHECK_TARGETS=$(TOP_FLOOR_TARGETS) CHECK_LEGAL=$(if $(filter 3_3%,$*),1,0) \
	  CHECK_LISTED="$(call listed_misses,$(TOP_LEVEL))" \
	  $(call layout,scripts/check_floorplan.tcl,$(TOP)/logs/$*.floorplan.log)
	tail -3 $(TOP)/logs/$*.floorplan.log
	touch $@

$(TOP)/early.pass: $(TOP)/3_3_place.odb signoff/$(TOP_LEVEL).toml $(TOP_SDC) $(TOP_CONSTRAINTS).shift.sdc
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/3_3_place.def --out $(BUILD)/signoff/$(TOP_LEVEL)_early > $(TOP)/logs/early.log 2>&1 \
	  || (tail -20 $(TOP)/logs/early.log; exit 1)
	tail -1 $(TOP)/logs/early.log
	touch $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(TOP)/3_3_place.png: $(TOP)/3_3_place.odb flow/trg_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=3_3_place \
	  openroad -no_splash -exit flow/trg_top/picture.tcl > $(TOP)/logs/picture.log 2>&1

# The placed layout's estimated routing congestion
$(TOP)/3_3_place.congestion.png: $(TOP)/3_3_place.odb flow/common/congestion.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/3_3_place.def PICTURE=$@ \
	  PICTURE_SRAMS="$(TOP_SRAMS)" PICTURE_LEFS=$(TOP_PART_LEF) \
	  openroad -no_splash -exit flow/common/congestion.tcl > $(TOP)/logs/congestion.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-check top-early top-picture top-congestion
top-synth: $(TOP)/synth/trg_top.v
top-floorplan: $(TOP)/2_pdn.odb
top-place: $(TOP)/3_3_place.odb
top-check: $(TOP)/3_3_place.checked $(TOP)/3_3_place.floorplan
top-early: $(TOP)/early.pass
top-picture: $(TOP)/3_3_place.png
top-congestion: $(TOP)/3_3_place.congestion.png

# ----------------------------------------------------------------------------
# Clock tree, routing, change stage and final database
# ----------------------------------------------------------------------------

TOP_REPAIR := flow/common/hold_margin.tcl flow/common/memory_clocks.tcl flow/common/strap_spacing.tcl flow/common/port_budgets.tcl $(PART_BUDGETS) tools/layout_hooks.tcl tools/route_hooks.tcl

# Threads of each stage, as the released layouts were built: six from
# synthesis to the change stage, since the tree builder and router shared
# the machine with the partition's runs, and eight for the final stage.
# Each stage names its own count, so that none takes the count of the
# target that asked for it and the results repeat whichever target builds
# them.
TOP_THREADS       := 6
TOP_FINAL_THREADS := 8

$(TOP)/synth/trg_top.v $(TOP)/1_floorplan.odb $(TOP)/2_pdn.odb $(TOP)/reports/hops.txt \
$(TOP)/3_1_global.odb $(TOP)/3_2_timing.odb $(TOP)/3_3_place.odb \
$(TOP)/4_clock.odb $(TOP)/5_1_grt.odb $(TOP)/5_2_route.odb $(TOP)/5_3_eco.odb $(TOP)/5_4_straps.odb: THREADS := $(TOP_THREADS)
$(TOP)/6_final.odb: THREADS := $(TOP_FINAL_THREADS)

# The single-port top takes the 4:1 top's tree, which finds its taps on
# any die of that shape.
TOP_CLOCK := $(if $(filter _folded,$(GRADE)),$(TOP_FLOW),flow/trg_top)/clock.tcl

$(TOP)/4_clock.odb: $(TOP)/3_3_place.odb $(TOP_CLOCK) $(TOP_REPAIR)
	$(call layout,$(TOP_CLOCK),$(TOP)/logs/4_clock.log)
	grep -E "^clock: tap .* tree|^(worst|tns|Design area)" $(TOP)/logs/4_clock.log

# Global routing stops the flow on overflow, or when setup misses by more
# than a few tens of picoseconds, so that detailed routing starts only from
# a layout that nearly meets timing.
$(TOP)/5_1_grt.odb: $(TOP)/4_clock.odb flow/trg_top/route.tcl $(TOP_REPAIR)
	ROUTE_STEP=global $(call layout,flow/trg_top/route.tcl,$(TOP)/logs/5_1_grt.log)
	grep -E "^route:|^(worst|tns|Design area)" $(TOP)/logs/5_1_grt.log | tail -7

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb
	ROUTE_STEP=detail $(call layout,flow/trg_top/route.tcl,$(TOP)/logs/5_2_route.log)

# The last violations are mended by a change script on the routed database.
$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb flow/trg_top/eco.tcl flow/common/edge_diodes.tcl $(TOP_REPAIR)
	$(call layout,flow/trg_top/eco.tcl,$(TOP)/logs/5_3_eco.log)
	grep -E "^eco:" $(TOP)/logs/5_3_eco.log

# The supply line pairs that the grid builder laid closer than TM2.bR
# allows, moved apart on the routed database
$(TOP)/5_4_straps.odb: $(TOP)/5_3_eco.odb flow/trg_top/straps.tcl flow/common/supply_pairs.tcl
	$(call layout,flow/trg_top/straps.tcl,$(TOP)/logs/5_4_straps.log)
	grep "^strap spacing:" $(TOP)/logs/5_4_straps.log

$(TOP)/6_final.odb: $(TOP)/5_4_straps.odb flow/trg_top/finish.tcl
	$(call layout,flow/trg_top/finish.tcl,$(TOP)/logs/6_final.log)
	grep -E "^(worst|tns|Design area)" $(TOP)/logs/6_final.log

# ----------------------------------------------------------------------------
# GDS with the partitions, cells and memories
# ----------------------------------------------------------------------------

TOP_PART_GDS := $(firstword $(wildcard $(PART)/views/trg_part.gds) $(PART)/trg_part.gds)

$(TOP)/trg_top.gds: $(TOP)/6_final.odb $(TOP_PART_GDS) flow/common/stream_gds.py
	$(call stream_gds,$(TOP)/6_final.def,trg_top,$(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))) $(abspath $(TOP_PART_LEF)),$(foreach sram,$(TOP_SRAMS) $(PART_SRAM),$(call sram_gds,$(sram))) $(TOP_PART_GDS),$@,$(TOP)/logs/gds.log)
	tail -1 $(TOP)/logs/gds.log

$(TOP)/6_final.png: $(TOP)/6_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/6_final.def PICTURE=$@ \
	  PICTURE_SRAMS="$(TOP_SRAMS)" PICTURE_LEFS=$(TOP_PART_LEF) \
	  openroad -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/6_final.picture.log 2>&1

# The top metals of the routed top over the supply line pair that the
# straps stage moves on the 4:1 outline, for the run records
STRAP_PICTURE_AREA ?= 440 1075 600 1115

.PHONY: top-straps-picture
top-straps-picture: $(TOP)/6_final.straps.png
$(TOP)/6_final.straps.png: $(TOP)/6_final.odb flow/common/strap_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/6_final.def PICTURE=$@ PICTURE_AREA="$(STRAP_PICTURE_AREA)" \
	  PICTURE_WIDTH=960 PICTURE_SRAMS="$(TOP_SRAMS)" PICTURE_LEFS=$(TOP_PART_LEF) \
	  openroad -no_splash -exit flow/common/strap_picture.tcl > $(TOP)/logs/6_final.straps.log 2>&1

# ----------------------------------------------------------------------------
# Own targets: taps, hold buffers, utilization
# ----------------------------------------------------------------------------

TOP_PART_LIBS := $(foreach corner,slow typ fast,$(corner) $(PART)/views/signoff/trg_part_$(corner).lib)
TOP_CHECK     := CHECK_MACROS="$(TOP_SRAMS)" CHECK_LEFS=$(TOP_PART_LEF)

# Each tap's arrival at every corner on the extracted routes, held to a
# spread of 0.1 ns at the slow corner
$(TOP)/reports/taps.rpt: $(TOP)/6_final.odb scripts/tap_report.tcl $(TOP_SDC)
	$(TOP_CHECK) CHECK_DB=$(TOP)/6_final.odb CHECK_SPEF=$(TOP)/6_final.spef CHECK_SDC=$(TOP_SDC) \
	  CHECK_LIBS="$(TOP_PART_LIBS)" CHECK_LIMIT=0.100 CHECK_OUT=$@ \
	  $(call layout,scripts/tap_report.tcl,$(TOP)/logs/taps.log)
	tail -1 $@

$(TOP)/reports/hold_buffers.txt: $(TOP)/6_final.odb scripts/hold_buffers.tcl
	$(TOP_CHECK) CHECK_DEF=$(TOP)/6_final.def CHECK_LIMIT=0.10 \
	  $(call layout,scripts/hold_buffers.tcl,$(TOP)/logs/hold_buffers.log)
	grep -E "^(PASS|FAIL)" $(TOP)/logs/hold_buffers.log | tee $@

# Each region's fence, with its share of the spine, holds standard cells
# and memories to at most one point above 52%. The configuration fence
# lies in the spine, which the target does not count, except at the
# self-test's top, where it holds the spine's controller too.
TOP_HELD_FENCES := fence_input|fence_output$(if $(filter _bist,$(GRADE)),|fence_config)

$(TOP)/reports/utilization.txt: $(TOP)/6_final.odb scripts/utilization.tcl
	$(TOP_CHECK) CHECK_DEF=$(TOP)/6_final.def CHECK_TARGET=0.52 CHECK_CEILING=1 \
	  CHECK_REGIONS="$$(grep -E '^($(TOP_HELD_FENCES)) ' $(TOP)/reports/regions.txt | tr '\n' ' ')" \
	  $(PNR) -no_splash -exit scripts/utilization.tcl > $(TOP)/logs/utilization.log 2>&1 || true
	grep -E "^(PASS|FAIL)" $(TOP)/logs/utilization.log | tee $@

# Room for two more flops on every clock leaf
$(TOP)/reports/clock_room.txt: $(TOP)/6_final.odb scripts/clock_room.tcl $(TOP_SDC)
	mkdir -p $(TOP)/reports
	$(TOP_CHECK) CHECK_DEF=$(TOP)/6_final.def CHECK_SPEF=$(TOP)/6_final.spef CHECK_SDC=$(TOP_SDC) \
	  CHECK_LIBS="$(TOP_PART_LIBS)" CHECK_OUT=$@ \
	  $(call layout,scripts/clock_room.tcl,$(TOP)/logs/clock_room.log)
	tail -1 $@

# Spare groups of the routed top; twelve groups reach every row point of
# the regions and the spine within 560 um.
$(TOP)/reports/spares.txt: $(TOP)/6_final.odb scripts/spare_report.tcl
	mkdir -p $(TOP)/reports
	$(TOP_CHECK) $(SPARE_LIMITS) CHECK_SPARE_REACH=560 CHECK_DEF=$(TOP)/6_final.def CHECK_OUT=$@ \
	  $(call layout,scripts/spare_report.tcl,$(TOP)/logs/spares.log)
	tail -1 $(TOP)/logs/spares.log

# Worst setup path of each output-side class, from the result store to
# the sort, the sort to the formatter and the formatter to cand_*, with
# its wire, on sign-off's slow extraction of the routed top
TOP_SIGNOFF_SPEF_slow := $(BUILD)/signoff/$(TOP_LEVEL)/parasitics/slow_1p08V_125C.spef

$(TOP)/reports/output_paths.txt: $(TOP)/6_final.odb scripts/output_paths.tcl $(TOP_SDC)
	mkdir -p $(TOP)/reports
	$(TOP_CHECK) CHECK_DEF=$(TOP)/6_final.def CHECK_SPEF=$(TOP_SIGNOFF_SPEF_slow) CHECK_SDC=$(TOP_SDC) \
	  CHECK_LIBS="$(TOP_PART_LIBS)" CHECK_OUT=$@ \
	  $(call layout,scripts/output_paths.tcl,$(TOP)/logs/output_paths.log)
	tail -n 1 $@

# The path report must refuse a layout without the output units.
.PHONY: top-check-output-paths
top-check-output-paths:
	mkdir -p $(TOP)/logs
	if CHECK_MACROS=RM_IHPSG13_1P_64x64_c2_bm_bist CHECK_DEF=$(PART)/6_final.def CHECK_SPEF=$(PART)/6_final.spef \
	  CHECK_SDC=constraints/trg_part.func.sdc CHECK_OUT=$(TOP)/logs/bad.output_paths.txt \
	  $(PNR) -no_splash -exit scripts/output_paths.tcl > $(TOP)/logs/bad.output_paths.log 2>&1; \
	  then echo "output_paths passed a layout without the output units"; exit 1; fi
	grep "no memory u_res_store" $(TOP)/logs/bad.output_paths.log

# Skew and insertion delay count the partitions' registers too, so they are
# measured flat by check-flat-clock.
TOP_TARGETS := $(TOP)/reports/taps.rpt $(TOP)/reports/hold_buffers.txt $(TOP)/reports/utilization.txt $(TOP)/reports/clock_room.txt \
               $(TOP)/reports/spares.txt

# The tap report must refuse a tree whose taps lie apart.
.PHONY: top-check-taps
top-check-taps:
	mkdir -p $(TOP)/logs
	if CHECK_MACROS= CHECK_DEF=tests/cases/tap_report/bad_tree.def CHECK_SDC=tests/cases/tap_report/bad_tree.sdc \
	  $(PNR) -no_splash -exit scripts/tap_report.tcl > $(TOP)/logs/bad.taps.log 2>&1; \
	  then echo "tap_report passed a bad tree"; exit 1; fi
	grep "^FAIL" $(TOP)/logs/bad.taps.log

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------

.PHONY: top-clock top-route top-final top-targets top-gds top-signoff top-signoff-timing
top-clock: $(TOP)/4_clock.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.odb
top-targets: $(TOP_TARGETS)
top-gds: $(TOP)/trg_top.gds $(TOP)/6_final.png

# One whole sign-off run at a time; it takes long, so it runs apart from
# the flow, and between layouts the timing groups alone serve.
top-signoff: top-gds top-targets
	signoff run signoff/$(TOP_LEVEL).toml --out $(BUILD)/signoff/$(TOP_LEVEL)

top-signoff-timing: $(TOP)/6_final.odb
	signoff run signoff/$(TOP_LEVEL).toml --only slack,electrical,clocks --out $(BUILD)/signoff/$(TOP_LEVEL)_timing

# The kit's extra DRC rules, which the release run leaves out at this
# size, on the routed top in a run of its own. The deck runs for hours on
# one core, so every time-out is scaled by four.
TOP_DRC_EXTRA := $(BUILD)/signoff/$(TOP_LEVEL)_drc_extra.toml

.PHONY: top-drc-extra
top-drc-extra: $(TOP)/trg_top.gds
	mkdir -p $(BUILD)/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' \
	    -e 's/^design = /patience = 4\ndesign = /' signoff/$(TOP_LEVEL).toml > $(TOP_DRC_EXTRA)
	grep -q "^extra_rules = true" $(TOP_DRC_EXTRA)
	signoff run $(TOP_DRC_EXTRA) --only drc --out $(BUILD)/signoff/$(TOP_LEVEL)_drc_extra
