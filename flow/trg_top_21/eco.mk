# ============================================================================
# eco.mk : release 2.1 metal-only change on the routed 2.0 top
# ============================================================================

ECO       := $(BUILD)/trg_top_21
ECO_SRC   := $(BUILD)/src_2.1
ECO_PATCH := eco/release-2.1.patch
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_VIEWS := $(BUILD)/views_2.1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The 2.0 sources stay as they are. The patch is applied to a copy, which
# the change's synthesis, testbench and sign-off configuration read.
$(ECO_SRC)/applied: $(ECO_SRC).sha256
	set -e; mkdir -p $(@D); scratch=$$(mktemp -d $(ECO_SRC).new.XXXXXX); \
	mkdir -p $$scratch/tests; \
	cp -r rtl tb model $$scratch/; \
	cp -r tests/cases $$scratch/tests/; \
	patch -d $$scratch -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH); \
	rsync -rc --delete --exclude=/applied $$scratch/ $(ECO_SRC)/; \
	rm -rf $$scratch
	touch $@

# The copied files keep their dates while their content stays, see top.mk
$(ECO_RTL): $(ECO_SRC)/applied
	+@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO)/synth/trg_top.v: $(ECO_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(ECO)/synth
	$(call synthesize,trg_top,$(ECO)/synth,$(TOP_SDC),$(ECO_RTL),$(foreach sram,$(TOP_SRAMS),$(call sram_lib,$(sram),slow_1p08V_125C)),$(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))),trg_part,$(TOP_UNITS))
	grep -E "^(cells|registers|area|worst)" $(ECO)/synth/results.txt

.PHONY: eco-synth
eco-synth: $(ECO)/synth/trg_top.v

# ----------------------------------------------------------------------------
# Changed registers and the 2.0 signals that the patch reads
# ----------------------------------------------------------------------------

ECO_LEFS := $(CELL_LEF) $(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))) $(PART)/views/trg_part.lef

# The patched synthesis against the 2.0 synthesis: new registers, and
# registers that read other leaves or compute another function of them
$(ECO)/synth/cones.txt: $(TOP)/synth/trg_top.v $(ECO)/synth/trg_top.v flow/trg_top_21/cones.py
	python3 flow/trg_top_21/cones.py $(TOP)/synth/trg_top.v $(ECO)/synth/trg_top.v $(ECO)/synth/cones.tcl \
	  $(CELL_LIB_slow) $(ECO_LEFS) > $@
	cat $@

# Nets of the routed 2.0 top that carry each signal the patch reads
$(ECO)/taps.tcl: $(TOP)/6_final.odb flow/trg_top_21/taps.txt flow/trg_top_21/taps.py flow/trg_top_21/cones.py
	mkdir -p $(ECO)
	python3 flow/trg_top_21/taps.py $(TOP)/6_final.v flow/trg_top_21/taps.txt $@ $(CELL_LIB_slow) $(ECO_LEFS)

# ----------------------------------------------------------------------------
# Metal-only change on the routed 2.0 top
# ----------------------------------------------------------------------------

ECO_SETUP := flow/trg_top_21/setup.tcl $(TOP_SETUP)

# Every change stage on eight threads, as the release was built
ECO_THREADS := 8

$(ECO)/7_1_patch.odb $(ECO)/7_2_scratch.def $(ECO)/7_final.odb: THREADS := $(ECO_THREADS)

# The patch on the spare cells, with the wires of every changed net removed
$(ECO)/7_1_patch.odb: $(TOP)/6_final.odb $(TOP)/reports/spares.txt $(ECO)/taps.tcl $(ECO)/synth/cones.txt \
                      flow/trg_top_21/patch.tcl $(ECO_SETUP)
	mkdir -p $(ECO)/logs
	$(call layout,flow/trg_top_21/patch.tcl,$(ECO)/logs/7_1_patch.log)
	grep -E "^patch: " $(ECO)/logs/7_1_patch.log

# The changed nets routed in a scratch session that holds every other wire
$(ECO)/7_2_scratch.def: $(ECO)/7_1_patch.odb flow/trg_top_21/route.tcl
	$(call layout,flow/trg_top_21/route.tcl,$(ECO)/logs/7_2_scratch.log)
	grep -E "^route: |Total wire length|violations" $(ECO)/logs/7_2_scratch.log | tail -5

$(ECO)/7_2_route.def: $(ECO)/7_2_scratch.def flow/trg_top_21/splice.py
	python3 flow/trg_top_21/splice.py $(ECO)/7_1_patch.def $< $(ECO)/reports/changed_nets.txt $@

# The spliced layout read back: wires of the changed nets on the allowed
# layers, their antennas, and timing
$(ECO)/7_final.odb: $(ECO)/7_2_route.def flow/trg_top_21/finish.tcl
	$(call layout,flow/trg_top_21/finish.tcl,$(ECO)/logs/7_final.log)
	grep -E "^(finish:|worst|tns)" $(ECO)/logs/7_final.log

$(ECO)/trg_top.gds: $(ECO)/7_final.odb $(TOP_PART_GDS) flow/common/stream_gds.py
	$(call stream_gds,$(ECO)/7_final.def,trg_top,$(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))) $(abspath $(TOP_PART_LEF)),$(foreach sram,$(TOP_SRAMS) $(PART_SRAM),$(call sram_gds,$(sram))) $(TOP_PART_GDS),$@,$(ECO)/logs/gds.log)
	tail -1 $(ECO)/logs/gds.log

$(ECO)/7_final.png: $(ECO)/7_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO)/7_final.def PICTURE=$@ \
	  PICTURE_SRAMS="$(TOP_SRAMS)" PICTURE_LEFS=$(TOP_PART_LEF) \
	  openroad -no_splash -exit flow/common/picture.tcl > $(ECO)/logs/7_final.picture.log 2>&1

# The changed area with only the changed nets' wires drawn
$(ECO)/change.png: $(ECO)/7_final.odb flow/trg_top_21/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO)/7_final.def PICTURE=$@ PICTURE_NETS=$(ECO)/reports/changed_nets.txt \
	  PICTURE_SRAMS="$(TOP_SRAMS)" PICTURE_LEFS=$(TOP_PART_LEF) \
	  openroad -no_splash -exit flow/trg_top_21/picture.tcl > $(ECO)/logs/change.picture.log 2>&1

.PHONY: eco-layout eco-gds
eco-layout: $(ECO)/7_final.odb
eco-gds: $(ECO)/trg_top.gds $(ECO)/7_final.png $(ECO)/change.png

# ----------------------------------------------------------------------------
# Sign-off of the change
# ----------------------------------------------------------------------------

.PHONY: eco-signoff
eco-signoff: eco-gds eco-targets
	signoff run signoff/trg_top_21.toml --out $(BUILD)/signoff/trg_top_21

# The kit's extra DRC rules, which the sign-off runs of the top leave out,
# on the changed layout alone, as for the 2.0 top
ECO_DRC_EXTRA := $(BUILD)/signoff/trg_top_21_drc_extra.toml

.PHONY: eco-drc-extra
eco-drc-extra: $(ECO)/trg_top.gds
	mkdir -p $(BUILD)/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' \
	    -e 's/^design = /patience = 4\ndesign = /' signoff/trg_top_21.toml > $(ECO_DRC_EXTRA)
	grep -q "^extra_rules = true" $(ECO_DRC_EXTRA)
	signoff run $(ECO_DRC_EXTRA) --only drc --out $(BUILD)/signoff/trg_top_21_drc_extra

# ----------------------------------------------------------------------------
# Equivalence of the changed layout with the patched RTL
# ----------------------------------------------------------------------------

# As for the 2.0 top: the partition is compared at its pins, scan_en and
# test_mode are held at 0, and the partitions' scan inputs are left open.
ECO_EQUIV_RTL := $(filter-out $(ECO_SRC)/rtl/trg_part.sv,$(ECO_RTL))

$(ECO)/equiv/pass: $(ECO)/7_final.odb
	$(call equivalence,trg_top,$(ECO)/equiv,$(ECO)/7_final.v,$(ECO)/synth/stages,$(ECO_EQUIV_RTL),$(TOP_EQUIV_LIBS),scan_out,scan_en 0 test_mode 0,trg_part.scan_in)
	touch $@

.PHONY: eco-equiv
eco-equiv: $(ECO)/equiv/pass

# ----------------------------------------------------------------------------
# Own checks on the changed layout
# ----------------------------------------------------------------------------

ECO_CHECKS := $(BUILD)/checks_2.1
ECO_FLAT   := FLAT_TOP_FOLDER=$(ECO) FLAT_TOP_STAGE=7_final FLAT_PART_STAGE=6_final FLAT_ESTIMATES=$(ECO_CHECKS)/parasitics

# Taps, hold buffers, utilization, clock room and spares, with the 2.0 limits
$(ECO)/reports/taps.rpt: $(ECO)/7_final.odb scripts/tap_report.tcl $(TOP_SDC)
	$(TOP_CHECK) CHECK_DB=$(ECO)/7_final.odb CHECK_SPEF=$(ECO)/7_final.spef CHECK_SDC=$(TOP_SDC) \
	  CHECK_LIBS="$(TOP_PART_LIBS)" CHECK_LIMIT=0.100 CHECK_OUT=$@ \
	  $(call layout,scripts/tap_report.tcl,$(ECO)/logs/taps.log)
	tail -1 $@

$(ECO)/reports/hold_buffers.txt: $(ECO)/7_final.odb scripts/hold_buffers.tcl
	$(TOP_CHECK) CHECK_DEF=$(ECO)/7_final.def CHECK_LIMIT=0.10 \
	  $(call layout,scripts/hold_buffers.tcl,$(ECO)/logs/hold_buffers.log)
	grep -E "^(PASS|FAIL)" $(ECO)/logs/hold_buffers.log | tee $@

$(ECO)/reports/utilization.txt: $(ECO)/7_final.odb scripts/utilization.tcl
	$(TOP_CHECK) CHECK_DEF=$(ECO)/7_final.def CHECK_TARGET=0.52 CHECK_CEILING=1 \
	  CHECK_REGIONS="$$(grep -E '^(fence_input|fence_output) ' $(TOP)/reports/regions.txt | tr '\n' ' ')" \
	  $(PNR) -no_splash -exit scripts/utilization.tcl > $(ECO)/logs/utilization.log 2>&1 || true
	grep -E "^(PASS|FAIL)" $(ECO)/logs/utilization.log | tee $@

$(ECO)/reports/clock_room.txt: $(ECO)/7_final.odb scripts/clock_room.tcl $(TOP_SDC)
	$(TOP_CHECK) CHECK_DEF=$(ECO)/7_final.def CHECK_SPEF=$(ECO)/7_final.spef CHECK_SDC=$(TOP_SDC) \
	  CHECK_LIBS="$(TOP_PART_LIBS)" CHECK_OUT=$@ \
	  $(call layout,scripts/clock_room.tcl,$(ECO)/logs/clock_room.log)
	tail -1 $@

$(ECO)/reports/spares.txt: $(ECO)/7_final.odb scripts/spare_report.tcl
	$(TOP_CHECK) $(SPARE_LIMITS) CHECK_SPARE_REACH=560 CHECK_DEF=$(ECO)/7_final.def CHECK_OUT=$@ \
	  $(call layout,scripts/spare_report.tcl,$(ECO)/logs/spares.log)
	tail -1 $(ECO)/logs/spares.log

ECO_TARGETS := $(addprefix $(ECO)/reports/,taps.rpt hold_buffers.txt utilization.txt clock_room.txt spares.txt)

.PHONY: eco-targets
eco-targets: $(ECO_TARGETS)

.PHONY: eco-check-floorplan eco-check-reset eco-check-scan eco-check-flat-timing eco-check-flat-clock \
        eco-check-reset-timing eco-check-targets eco-check-liberty eco-checks

eco-check-floorplan:
	mkdir -p $(ECO_CHECKS)
	CHECK_DEF=$(ECO)/7_final.def CHECK_TARGETS=flow/trg_top/targets.tcl CHECK_LEGAL=1 CHECK_ROUTED=1 \
	  CHECK_LISTED="$(call listed_misses,trg_top_21)" \
	  $(call layout,scripts/check_floorplan.tcl,$(ECO_CHECKS)/floorplan.log)
	tail -n1 $(ECO_CHECKS)/floorplan.log

# The kit's rule TM2.bR on the changed top's GDS
.PHONY: eco-check-wide-space
eco-check-wide-space:
	mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) scripts/wide_space.py --gds $(ECO)/trg_top.gds --top trg_top > $(ECO_CHECKS)/wide_space.log 2>&1 \
	  || (cat $(ECO_CHECKS)/wide_space.log; exit 1)
	tail -1 $(ECO_CHECKS)/wide_space.log

# The four-state reset run on the patched RTL
eco-check-reset: $(ECO_SRC)/applied
	mkdir -p $(ECO_CHECKS)/reset_xcheck
	printf '%s\n' -DFUNCTIONAL $(ECO_SRC)/rtl/trg_pkg.sv $(filter-out $(ECO_SRC)/rtl/trg_pkg.sv,$(sort $(ECO_RTL) $(addprefix $(ECO_SRC)/,$(PART_RTL)))) \
	  $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v $(SRAM_MODELS) scripts/reset_xcheck.sv \
	  > $(ECO_CHECKS)/reset_xcheck/files.f
	$(call simulate,$(ECO_CHECKS)/reset_xcheck/files.f,reset_xcheck,$(ECO_CHECKS)/reset_xcheck/sim.log)
	grep "^reset_xcheck:" $(ECO_CHECKS)/reset_xcheck/sim.log

eco-check-scan: $(CELL_MODELS)
	mkdir -p $(ECO_CHECKS)/scan_shift
	tclsh scripts/scan_shift.tcl $(ECO)/7_final.v $(ECO_CHECKS)/scan_shift/chains.f $(PART)/6_final.v
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) scripts/clock_gate_cell.sv $(SRAM_MODELS) \
	  $(ECO)/7_final.v $(PART)/6_final.v scripts/scan_shift.sv $$(cat $(ECO_CHECKS)/scan_shift/chains.f) \
	  > $(ECO_CHECKS)/scan_shift/files.f
	$(call simulate,$(ECO_CHECKS)/scan_shift/files.f,scan_shift,$(ECO_CHECKS)/scan_shift/sim.log)
	grep "^scan_shift:" $(ECO_CHECKS)/scan_shift/sim.log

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

# The block's 2.1 Liberty against flat timing of both routed levels
eco-check-liberty: $(ECO_VIEWS)/trg_top_slow.lib $(ECO_VIEWS)/trg_top_fast.lib
	mkdir -p $(ECO_CHECKS)/liberty
	status=0; \
	for corner in slow fast; do \
	  $(ECO_FLAT) FLAT_CORNER=$$corner CHECK_SDC=$(VIEWS)/trg_top.view.sdc CHECK_OUT=$(ECO_CHECKS)/liberty/flat_$$corner.tsv \
	    $(call layout,scripts/port_arcs.tcl,$(ECO_CHECKS)/liberty/flat_$$corner.log) \
	  && $(call liberty_check,$(ECO_VIEWS)/trg_top_$$corner.lib,$(ECO_CHECKS)/liberty/flat_$$corner.tsv,$$corner,$(ECO_CHECKS)/liberty/check_$$corner.log) \
	  || status=1; \
	  grep -v "^PASS" $(ECO_CHECKS)/liberty/check_$$corner.log; \
	done; \
	exit $$status

eco-check-targets: $(ECO_TARGETS)
	cat $(ECO)/reports/hold_buffers.txt $(ECO)/reports/utilization.txt
	tail -qn1 $(ECO)/reports/taps.rpt $(ECO)/reports/clock_room.txt $(ECO)/logs/spares.log

# Tracks across the spine at the die's center line and at the middle of
# the configuration fence, where the 2.0 global route ran over its
# adjusted capacity, against the 2.0 layout
.PHONY: eco-check-cut
eco-check-cut:
	$(MAKE) --no-print-directory cut-usage CUT_DEF=$(ECO)/7_final.def CUT_START_DEF=$(TOP)/6_final.def CUT_NAME=trg_top_21_center
	$(MAKE) --no-print-directory cut-usage CUT_DEF=$(ECO)/7_final.def CUT_START_DEF=$(TOP)/6_final.def CUT_NAME=trg_top_21_config CUT_X=2650

# Masks of the change: the merged shapes of every drawn layer in the 2.1
# GDS against the 2.0 GDS. Only Via1, Metal2, Via2 and Metal3 may differ,
# and the check must refuse the same pair with Metal3 held.
ECO_MASKS_HELD := Activ GatPoly Cont pSD NWell Metal1 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
mask_diff = $(PYTHON_EXE) scripts/mask_diff.py --start $(TOP)/trg_top.gds --changed $(ECO)/trg_top.gds --top trg_top \
  --held $(1) --out $(2) > $(3) 2>&1

.PHONY: eco-check-masks
eco-check-masks:
	mkdir -p $(ECO_CHECKS)/masks
	$(call mask_diff,$(ECO_MASKS_HELD),$(ECO_CHECKS)/masks/masks.txt,$(ECO_CHECKS)/masks/masks.log) \
	  || (cat $(ECO_CHECKS)/masks/masks.log; exit 1)
	cat $(ECO_CHECKS)/masks/masks.txt
	if $(call mask_diff,$(ECO_MASKS_HELD) Metal3,$(ECO_CHECKS)/masks/bad.txt,$(ECO_CHECKS)/masks/bad.log); \
	  then echo "mask_diff passed a held Metal3 that the change alters"; exit 1; fi
	grep "^Metal3 .*changed, held\|^FAIL" $(ECO_CHECKS)/masks/bad.txt

# Every check runs before the verdict.
ECO_CHECK_LIST := eco-check-reset eco-check-floorplan eco-check-scan eco-check-flat-timing eco-check-flat-clock \
                  eco-check-reset-timing eco-check-targets eco-check-cut eco-check-masks eco-check-liberty eco-equiv \
                  eco-check-wide-space

eco-checks:
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	for check in $(ECO_CHECK_LIST); do \
	  if $(MAKE) --no-print-directory $$check > $(ECO_CHECKS)/$$check.log 2>&1; \
	  then echo "PASS $$check"; else echo "FAIL $$check, see $(ECO_CHECKS)/$$check.log"; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of release 2.1
# ----------------------------------------------------------------------------

# The block's views from the changed layout, on sign-off's extraction of
# it, beside the partition's 2.0 views, which the change leaves as they are.
ECO_SIGNOFF := $(BUILD)/signoff/trg_top_21
eco_session = mkdir -p $(ECO_VIEWS)/logs && LEVEL_SETUP=flow/trg_top_21/setup.tcl VIEW_STAGE=7_final VIEW=$(1) VIEW_OUT=$(2) $(4) \
  $(call layout,flow/common/views.tcl,$(ECO_VIEWS)/logs/$(3).log)

$(ECO_VIEWS)/trg_top.gds: $(ECO)/trg_top.gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/trg_top.lef $(ECO_VIEWS)/trg_top.pins.rpt &: $(ECO)/7_final.odb flow/common/views.tcl
	$(call eco_session,lef,$(ECO_VIEWS)/trg_top.lef,lef,VIEW_PINS=$(ECO_VIEWS)/trg_top.pins.rpt)

$(ECO_VIEWS)/trg_top.v: $(ECO)/7_final.odb flow/common/views.tcl
	$(call eco_session,netlist,$@,netlist)

# Sign-off's extraction of the changed layout alone: no fallback
$(ECO_VIEWS)/trg_top_%.spef: $(ECO)/7_final.odb
	mkdir -p $(ECO_VIEWS)
	test $(ECO_SIGNOFF)/parasitics/$(rc_$*).spef -nt $(ECO)/7_final.def \
	  || (echo "$@: no sign-off extraction of the changed layout"; exit 1)
	cp $(ECO_SIGNOFF)/parasitics/$(rc_$*).spef $@

$(ECO_VIEWS)/trg_top_%.lib: $(ECO)/7_final.odb $(ECO_VIEWS)/trg_top_%.spef $(VIEWS)/trg_top.view.sdc $(PART)/views/trg_part_%.lib flow/common/views.tcl
	$(call eco_session,liberty,$@,liberty_$*,VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/trg_top.view.sdc VIEW_SPEF=$(ECO_VIEWS)/trg_top_$*.spef)

# Constraints by mode, timed at slow and fast with the committed
# constraints and then with the hand-off file, as for release 2.0
define eco_sdc_rule
$(ECO_VIEWS)/sdc/$(1).$(2).signoff.tsv: $(ECO)/7_final.odb $(ECO_VIEWS)/trg_top_$(2).spef constraints/trg_top.$(1).sdc flow/common/views.tcl
	mkdir -p $(ECO_VIEWS)/sdc
	$$(call eco_session,ports,$$@,ports_$(1)_$(2),VIEW_CORNER=$(2) VIEW_SDC=constraints/trg_top.$(1).sdc VIEW_SPEF=$(ECO_VIEWS)/trg_top_$(2).spef)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(eval $(call eco_sdc_rule,$(mode),$(corner)))))

$(ECO_VIEWS)/trg_top.%.sdc: constraints/trg_top.%.sdc $(ECO_VIEWS)/sdc/%.slow.signoff.tsv $(ECO_VIEWS)/sdc/%.fast.signoff.tsv scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl write $* $< $(ECO_VIEWS)/sdc/$*.slow.signoff.tsv $(ECO_VIEWS)/sdc/$*.fast.signoff.tsv $@
	for corner in slow fast; do \
	  $(call eco_session,ports,$(ECO_VIEWS)/sdc/$*.$$corner.handoff.tsv,handoff_$*_$$corner,VIEW_CORNER=$$corner VIEW_SDC=$@ VIEW_SPEF=$(ECO_VIEWS)/trg_top_$$corner.spef) \
	  && tclsh scripts/handoff_sdc.tcl compare $$corner $(ECO_VIEWS)/sdc/$*.$$corner.signoff.tsv $(ECO_VIEWS)/sdc/$*.$$corner.handoff.tsv \
	    > $(ECO_VIEWS)/sdc/$*.$$corner.compare.rpt; \
	  status=$$?; cat $(ECO_VIEWS)/sdc/$*.$$corner.compare.rpt; [ $$status = 0 ] || exit 1; \
	done

$(ECO_VIEWS)/trg_part.%: $(VIEWS)/trg_part.%
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/trg_part_%: $(VIEWS)/trg_part_%
	mkdir -p $(ECO_VIEWS)
	cp $< $@

# The spare list for the next change holds the free spares alone, and the
# used ones are listed apart with their connections.
$(ECO_VIEWS)/trg_top.spares.txt $(ECO_VIEWS)/trg_top.spares_used.txt &: $(ECO)/reports/spares.txt
	mkdir -p $(ECO_VIEWS)
	awk '$$1 ~ /^#/ || $$1 == "group" || $$7 == "free"' $< > $(ECO_VIEWS)/trg_top.spares.txt
	awk '$$1 ~ /^#/ || $$1 == "group" || $$7 == "used"' $< > $(ECO_VIEWS)/trg_top.spares_used.txt
	test $$(awk '$$7 == "used"' $< | wc -l) -gt 0 || (echo "spares: the 2.1 list marks no used spare"; exit 1)

$(ECO_VIEWS)/taps.rpt: $(ECO)/reports/taps.rpt
	mkdir -p $(ECO_VIEWS)
	cp $< $@

ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,trg_top.gds trg_top.lef trg_top.pins.rpt trg_top.v \
                  $(foreach corner,$(VIEW_CORNERS),trg_top_$(corner).spef trg_top_$(corner).lib) \
                  $(foreach mode,$(VIEW_MODES),trg_top.$(mode).sdc) \
                  trg_part.lef trg_part.v $(foreach corner,$(VIEW_CORNERS),trg_part_$(corner).lib trg_part_$(corner).spef) \
                  trg_part.budgets.rpt trg_top.spares.txt trg_top.spares_used.txt trg_part.spares.txt taps.rpt)

# The abstract's pins must equal release 2.0's.
$(ECO_VIEWS)/manifest.txt: $(ECO_VIEW_FILES) $(VIEWS)/trg_top.pins.rpt
	cmp $(VIEWS)/trg_top.pins.rpt $(ECO_VIEWS)/trg_top.pins.rpt
	cd $(ECO_VIEWS) && for file in $(notdir $(ECO_VIEW_FILES)); do printf '%-26s %12s\n' $$file $$(stat -c %s $$file); done > manifest.txt
	cat $@

.PHONY: eco-views
eco-views: $(ECO_VIEWS)/manifest.txt
