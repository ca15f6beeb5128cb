# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

CHECKS := $(BUILD)/checks$(GRADE)

# The checks run on what is built and rebuild nothing: a missing input
# fails the check. Each level is taken at its latest saved stage.
LAYOUT_STAGES := 3_3_place 4_clock 5_1_grt 5_2_route 6_final
latest_stage   = $(lastword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).def),$(stage))))
TOP_STAGE     := $(or $(call latest_stage,$(TOP_LEVEL)),3_3_place)
PART_STAGE    := $(or $(call latest_stage,$(PART_LEVEL)),3_3_place)

SRAM_MODELS := $(foreach sram,$(TOP_SRAMS) $(PART_SRAM),$(SRAM_DIR)/verilog/$(sram).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ----------------------------------------------------------------------------
# Reset from unknown
# ----------------------------------------------------------------------------

CHECK_RTL := $(PART_SRC)rtl/trg_pkg.sv $(filter-out $(PART_SRC)rtl/trg_pkg.sv,$(sort $(TOP_RTL) $(PART_RTL)))

# The self-test's top has three ports more, which the harnesses tie off.
CHECK_DEFINES := -DFUNCTIONAL$(if $(filter _bist,$(GRADE)), -DBIST_PORTS)

.PHONY: check-reset
check-reset:
	mkdir -p $(CHECKS)/reset_xcheck
	printf '%s\n' $(CHECK_DEFINES) $(CHECK_RTL) $(CELL_DIR)/verilog/sg13g2_udp.v \
	  $(CELL_DIR)/verilog/sg13g2_stdcell.v $(SRAM_MODELS) scripts/reset_xcheck.sv \
	  > $(CHECKS)/reset_xcheck/files.f
	$(call simulate,$(CHECKS)/reset_xcheck/files.f,reset_xcheck,$(CHECKS)/reset_xcheck/sim.log)
	grep "^reset_xcheck:" $(CHECKS)/reset_xcheck/sim.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets of both levels
# ----------------------------------------------------------------------------

# $(call listed_misses,level): the floorplan targets that the level misses
# as released, by the pending list's rows check-floorplan/LEVEL/TARGET
listed_misses = $(shell sed -n 's|^check-floorplan/$(1)/\([a-z]*\)[[:space:]].*|\1|p' signoff/pending)

.PHONY: check-floorplan
check-floorplan:
	mkdir -p $(CHECKS)/floorplan
	CHECK_DEF=$(PART)/$(PART_STAGE).def CHECK_TARGETS=flow/trg_part/targets.tcl CHECK_LEGAL=1 CHECK_ROUTED=$(if $(filter 6_final,$(PART_STAGE)),1,0) \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/floorplan/trg_part.log)
	CHECK_DEF=$(TOP)/$(TOP_STAGE).def CHECK_TARGETS=$(TOP_FLOOR_TARGETS) CHECK_LEGAL=1 CHECK_ROUTED=$(if $(filter 6_final,$(TOP_STAGE)),1,0) \
	  CHECK_LISTED="$(call listed_misses,$(TOP_LEVEL))" \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/floorplan/trg_top.log)
	tail -qn1 $(CHECKS)/floorplan/trg_part.log $(CHECKS)/floorplan/trg_top.log

# The folded top's own targets must refuse a pin out of order, a partition
# off its place, a macro or cell in a channel and a die out of shape. The
# cases are written from the placed layout, which must hold those targets.
.PHONY: check-floorplan-folded-bad
check-floorplan-folded-bad:
	mkdir -p $(CHECKS)/bad
	python3 tests/cases/check_floorplan/make_folded_cases.py --def $(TOP)/3_3_place.def --out $(CHECKS)/folded_cases
	CHECK_DEF=$(TOP)/3_3_place.def CHECK_TARGETS=$(TOP_FLOW)/targets.tcl CHECK_LEGAL=1 \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/folded_good.log) > /dev/null || true
	grep -q "^check_floorplan: " $(CHECKS)/bad/folded_good.log
	if grep "^FAIL \(order\|places\|channels\|die\)" $(CHECKS)/bad/folded_good.log; \
	  then echo "check_floorplan refused a folded floorplan that holds"; exit 1; fi
	for case in order places channels die; do \
	  CHECK_DEF=$(CHECKS)/folded_cases/bad_$$case.def CHECK_TARGETS=$(TOP_FLOW)/targets.tcl CHECK_LEGAL=1 \
	    $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/folded_$$case.log) > /dev/null; \
	  grep "^FAIL $$case" $(CHECKS)/bad/folded_$$case.log || { echo "check_floorplan passed bad_$$case.def"; exit 1; }; \
	done

# The single-port top's own targets must refuse a die past its area, a
# region off its floor, a partition or memory off its place, a cell in a
# channel and a pin out of order.
.PHONY: check-floorplan-sp-bad
check-floorplan-sp-bad:
	mkdir -p $(CHECKS)/bad
	python3 tests/cases/check_floorplan/make_sp_cases.py --def $(TOP)/3_3_place.def --out $(CHECKS)/sp_cases
	CHECK_DEF=$(TOP)/3_3_place.def CHECK_TARGETS=$(TOP_FLOW)/targets.tcl CHECK_LEGAL=1 \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/sp_good.log) > /dev/null || true
	grep -q "^check_floorplan: " $(CHECKS)/bad/sp_good.log
	if grep "^FAIL \(die\|regions\|places\|memories\|channels\|order\)" $(CHECKS)/bad/sp_good.log; \
	  then echo "check_floorplan refused a single-port floorplan that holds"; exit 1; fi
	for case in die regions places memories channels order; do \
	  CHECK_DEF=$(CHECKS)/sp_cases/bad_$$case.def CHECK_TARGETS=$(TOP_FLOW)/targets.tcl CHECK_LEGAL=1 \
	    $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/sp_$$case.log) > /dev/null; \
	  grep "^FAIL $$case" $(CHECKS)/bad/sp_$$case.log || { echo "check_floorplan passed bad_$$case.def"; exit 1; }; \
	done

# The self-test top's own targets must refuse a die out of its outline, a
# partition or memory off its 2.3 place, a cell in a channel, a pin out of
# order, a test pin away from test_mode or off Metal2 and a configuration
# fence over its utilization.
.PHONY: check-floorplan-bist-bad
check-floorplan-bist-bad:
	mkdir -p $(CHECKS)/bad
	python3 tests/cases/check_floorplan/make_bist_cases.py --def $(TOP)/3_3_place.def --lef $(CELL_LEF) --out $(CHECKS)/bist_cases
	CHECK_DEF=$(TOP)/3_3_place.def CHECK_TARGETS=$(TOP_FLOOR_TARGETS) CHECK_LEGAL=1 \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/bist_good.log) > /dev/null || true
	grep -q "^check_floorplan: " $(CHECKS)/bad/bist_good.log
	if grep "^FAIL \(die\|places\|memories\|channels\|order\|pins\|layers\|utilization\)" $(CHECKS)/bad/bist_good.log; \
	  then echo "check_floorplan refused a self-test floorplan that holds"; exit 1; fi
	for case in die places memories channels order pins layers utilization; do \
	  CHECK_DEF=$(CHECKS)/bist_cases/bad_$$case.def CHECK_TARGETS=$(TOP_FLOOR_TARGETS) CHECK_LEGAL=1 \
	    $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/bist_$$case.log) > /dev/null; \
	  grep "^FAIL $$case" $(CHECKS)/bad/bist_$$case.log || { echo "check_floorplan passed bad_$$case.def"; exit 1; }; \
	done

# Every top's channel widths must hold channels of 62 sites (29.76 um) and
# refuse the released 63 (30.24 um). Both cases move the partitions of the
# placed top along their rows.
WIDTH_ROWS := $(if $(filter _folded,$(GRADE)),--row 'u_part0 u_part1' --row 'u_part3 u_part2',--row 'u_part0 u_part1 u_part2 u_part3')

.PHONY: check-floorplan-widths-bad
check-floorplan-widths-bad: $(TOP)/3_3_place.odb
	mkdir -p $(CHECKS)/bad
	python3 tests/cases/check_floorplan/make_width_cases.py --def $(TOP)/3_3_place.def --lef $(TOP_PART_LEF) \
	  $(WIDTH_ROWS) --out $(CHECKS)/width_cases
	CHECK_DEF=$(CHECKS)/width_cases/good_widths.def CHECK_TARGETS=$(TOP_FLOOR_TARGETS) CHECK_LEGAL=0 \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/good_widths.log) > /dev/null || true
	grep "^PASS widths" $(CHECKS)/bad/good_widths.log
	if grep "^FAIL widths" $(CHECKS)/bad/good_widths.log; \
	  then echo "check_floorplan refused channels of 29.76 um"; exit 1; fi
	if CHECK_DEF=$(CHECKS)/width_cases/bad_widths.def CHECK_TARGETS=$(TOP_FLOOR_TARGETS) CHECK_LEGAL=0 \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/bad_widths.log) > /dev/null; \
	  then echo "check_floorplan passed channels of 30.24 um"; exit 1; fi
	grep "^FAIL widths" $(CHECKS)/bad/bad_widths.log

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# Cell models from the typical Liberty, whose flops take their data at the
# edge alone, so that the tree's buffers cannot race them. The clock gate,
# which Liberty gives as a state table, is modelled by hand.
CELL_MODELS := $(CHECKS)/cells/sg13g2_stdcell.v

$(CELL_MODELS): $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 \
	  || (tail -20 $(@D)/yosys.log; exit 1)

.PHONY: check-scan
check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan_shift
	tclsh scripts/scan_shift.tcl $(TOP)/$(TOP_STAGE).v $(CHECKS)/scan_shift/chains.f $(PART)/$(PART_STAGE).v
	printf '%s\n' $(CHECK_DEFINES) $(CELL_MODELS) scripts/clock_gate_cell.sv $(SRAM_MODELS) \
	  $(TOP)/$(TOP_STAGE).v $(PART)/$(PART_STAGE).v scripts/scan_shift.sv $$(cat $(CHECKS)/scan_shift/chains.f) \
	  > $(CHECKS)/scan_shift/files.f
	$(call simulate,$(CHECKS)/scan_shift/files.f,scan_shift,$(CHECKS)/scan_shift/sim.log)
	grep "^scan_shift:" $(CHECKS)/scan_shift/sim.log

# ----------------------------------------------------------------------------
# Flat timing and clock
# ----------------------------------------------------------------------------

# Wires estimated from each level's latest DEF, which the flat session reads
# where no extracted parasitics exist yet
$(CHECKS)/parasitics/trg_top.%.spef: $(TOP)/%.def scripts/estimate_parasitics.tcl
	mkdir -p $(@D)
	LEVEL_SETUP=flow/trg_top/setup.tcl ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ \
	  $(call layout,scripts/estimate_parasitics.tcl,$(@D)/trg_top.$*.log)

$(CHECKS)/parasitics/trg_part.%.spef: $(PART)/%.def scripts/estimate_parasitics.tcl
	mkdir -p $(@D)
	LEVEL_SETUP=flow/trg_part/setup.tcl ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ \
	  $(call layout,scripts/estimate_parasitics.tcl,$(@D)/trg_part.$*.log)

FLAT_INPUTS := $(CHECKS)/parasitics/trg_top.$(TOP_STAGE).spef $(CHECKS)/parasitics/trg_part.$(PART_STAGE).spef
FLAT_LEVELS := FLAT_TOP_FOLDER=$(TOP) FLAT_PART_FOLDER=$(PART) FLAT_SDC=$(TOP_CONSTRAINTS) FLAT_BUDGETS=signoff/$(PART_LEVEL).toml
FLAT_SETUP  := FLAT_TOP_STAGE=$(TOP_STAGE) FLAT_PART_STAGE=$(PART_STAGE) FLAT_ESTIMATES=$(CHECKS)/parasitics $(FLAT_LEVELS)

# One session for each mode and corner; all four run before the verdict.
.PHONY: check-flat-timing
check-flat-timing: $(FLAT_INPUTS)
	mkdir -p $(CHECKS)/flat
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(FLAT_SETUP) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(call layout,scripts/flat_timing.tcl,$(CHECKS)/flat/timing_$${mode}_$$corner.log) || status=1; \
	done; done; \
	grep "^flat:" $(CHECKS)/flat/timing_func_slow.log; \
	for log in $(CHECKS)/flat/timing_*.log; do grep "WNS\|^FAIL\|^boundary\|^flat_timing" $$log; done; \
	exit $$status

.PHONY: check-reset-timing
check-reset-timing: $(FLAT_INPUTS)
	mkdir -p $(CHECKS)/flat
	status=0; \
	for corner in slow fast; do \
	  $(FLAT_SETUP) FLAT_CORNER=$$corner \
	    $(call layout,scripts/reset_timing.tcl,$(CHECKS)/flat/reset_$$corner.log) || status=1; \
	done; \
	grep -h "^PASS\|^FAIL" $(CHECKS)/flat/reset_slow.log $(CHECKS)/flat/reset_fast.log; \
	exit $$status

.PHONY: check-flat-clock
check-flat-clock: $(FLAT_INPUTS)
	mkdir -p $(CHECKS)/flat
	$(FLAT_SETUP) FLAT_CORNER=slow $(call layout,scripts/flat_clock.tcl,$(CHECKS)/flat/clock.log)
	grep "clock:\|^note" $(CHECKS)/flat/clock.log

# ----------------------------------------------------------------------------
# Space beside wide TopMetal2 lines
# ----------------------------------------------------------------------------

# The kit's rule TM2.bR on the top's GDS, partitions included, which
# sign-off's DRC does not hold where both lines are wide
.PHONY: check-wide-space
check-wide-space:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/wide_space.py --gds $(TOP)/trg_top.gds --top trg_top > $(CHECKS)/wide_space.log 2>&1 \
	  || (cat $(CHECKS)/wide_space.log; exit 1)
	tail -1 $(CHECKS)/wide_space.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check must refuse its case under tests/cases, and the lines that
# refuse it are shown; the tail that a failed step prints is dropped.
.PHONY: checks-bad checks-bad-ci
checks-bad-ci: $(TOP)/3_3_place.odb check-floorplan-widths-bad
	mkdir -p $(CHECKS)/bad
	printf '%s\n' tests/cases/reset_xcheck/bad_top.sv scripts/reset_xcheck.sv > $(CHECKS)/bad/reset.f
	if $(call simulate,$(CHECKS)/bad/reset.f,reset_xcheck,$(CHECKS)/bad/reset.log) > /dev/null; \
	  then echo "reset_xcheck passed a record valid without reset"; exit 1; fi
	grep -m2 "cand_valid x" $(CHECKS)/bad/reset.log
	if CHECK_DEF=tests/cases/check_floorplan/bad_top.def CHECK_TARGETS=flow/trg_top/targets.tcl CHECK_LEGAL=1 \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/floorplan.log) > /dev/null; \
	  then echo "check_floorplan passed a bad top"; exit 1; fi
	grep "^FAIL" $(CHECKS)/bad/floorplan.log
	python3 tests/cases/check_floorplan/make_fence_cases.py --def $(TOP)/3_3_place.def \
	  --targets flow/trg_top/targets.tcl --out $(CHECKS)/fence_cases \
	  --lef $(CELL_LEF) $(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram)))
	CHECK_DEF=$(CHECKS)/fence_cases/good_fences.def CHECK_TARGETS=flow/trg_top/targets.tcl CHECK_LEGAL=1 \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/good_fences.log) > /dev/null || true
	grep -q "^check_floorplan: " $(CHECKS)/bad/good_fences.log
	if grep "^FAIL \(fences\|bands\)" $(CHECKS)/bad/good_fences.log; \
	  then echo "check_floorplan refused fences and bands that hold"; exit 1; fi
	if CHECK_DEF=$(CHECKS)/fence_cases/bad_fences.def CHECK_TARGETS=flow/trg_top/targets.tcl CHECK_LEGAL=1 \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/bad/fences.log) > /dev/null; \
	  then echo "check_floorplan passed a cell outside its fence"; exit 1; fi
	grep "^FAIL fences" $(CHECKS)/bad/fences.log
	grep "^FAIL bands" $(CHECKS)/bad/fences.log
	python3 tests/cases/clock_room/make_room_case.py --out $(CHECKS)/bad/clock_room
	if CHECK_MACROS= CHECK_DEF=$(CHECKS)/bad/clock_room/full.def CHECK_SPEF= CHECK_SDC=$(CHECKS)/bad/clock_room/room.sdc \
	  CHECK_OUT=$(CHECKS)/bad/clock_room/full.txt \
	  $(call layout,scripts/clock_room.tcl,$(CHECKS)/bad/clock_room/full.log) > /dev/null; \
	  then echo "clock_room passed a leaf of eight flops"; exit 1; fi
	grep "^clk_\|^FAIL" $(CHECKS)/bad/clock_room/full.log
	CHECK_MACROS= CHECK_DEF=$(CHECKS)/bad/clock_room/spare.def CHECK_SPEF= CHECK_SDC=$(CHECKS)/bad/clock_room/room.sdc \
	  CHECK_OUT=$(CHECKS)/bad/clock_room/spare.txt \
	  $(call layout,scripts/clock_room.tcl,$(CHECKS)/bad/clock_room/spare.log)
	grep "^PASS" $(CHECKS)/bad/clock_room/spare.txt
	$(PYTHON_EXE) tests/cases/wide_space/make_cases.py --out $(CHECKS)/bad/wide_space
	if $(PYTHON_EXE) scripts/wide_space.py --gds $(CHECKS)/bad/wide_space/bad.gds --top trg_top \
	  > $(CHECKS)/bad/wide_space/bad.log 2>&1; then echo "wide_space passed lines too close"; exit 1; fi
	grep "^FAIL" $(CHECKS)/bad/wide_space/bad.log
	test $$(grep -c "^FAIL wide_space: [0-9.]* um at" $(CHECKS)/bad/wide_space/bad.log) -eq 3
	$(PYTHON_EXE) scripts/wide_space.py --gds $(CHECKS)/bad/wide_space/good.gds --top trg_top \
	  > $(CHECKS)/bad/wide_space/good.log 2>&1 || (cat $(CHECKS)/bad/wide_space/good.log; exit 1)
	tail -1 $(CHECKS)/bad/wide_space/good.log

checks-bad: checks-bad-ci check-liberty-bad top-check-output-paths top-check-cut-bad check-def-digests-bad check-pins-bad $(CELL_MODELS) $(FLAT_INPUTS)
	tclsh scripts/scan_shift.tcl tests/cases/scan_shift/bad_top.v $(CHECKS)/bad/chains.f
	printf '%s\n' $(CELL_MODELS) tests/cases/scan_shift/bad_top.v scripts/scan_shift.sv \
	  $$(cat $(CHECKS)/bad/chains.f) > $(CHECKS)/bad/scan.f
	if $(call simulate,$(CHECKS)/bad/scan.f,scan_shift,$(CHECKS)/bad/scan.log) > /dev/null; \
	  then echo "scan_shift passed a flop without scan enable"; exit 1; fi
	grep -m3 "chain 5\|FAIL" $(CHECKS)/bad/scan.log
	if $(FLAT_SETUP) FLAT_MODE=func FLAT_CORNER=slow FLAT_BUDGETS=tests/cases/flat_timing/tight_budget.toml \
	  $(call layout,scripts/flat_timing.tcl,$(CHECKS)/bad/flat_timing.log) > /dev/null; \
	  then echo "flat_timing passed a budget that no placement meets"; exit 1; fi
	grep "u_part1 c.*budget" $(CHECKS)/bad/flat_timing.log
	if $(FLAT_SETUP) FLAT_CORNER=slow FLAT_TOP_NETLIST=tests/cases/flat_clock/slow_top.v \
	  FLAT_PART_NETLIST=tests/cases/flat_clock/slow_part.v \
	  $(call layout,scripts/flat_clock.tcl,$(CHECKS)/bad/flat_clock.log) > /dev/null; \
	  then echo "flat_clock passed a tree with 6 ns of delay cells"; exit 1; fi
	grep "^FAIL" $(CHECKS)/bad/flat_clock.log
	if $(FLAT_SETUP) FLAT_CORNER=slow RESET_SDC=tests/cases/reset_timing/short_period.sdc \
	  $(call layout,scripts/reset_timing.tcl,$(CHECKS)/bad/reset_timing.log) > /dev/null; \
	  then echo "reset_timing passed a clock of 1 ns"; exit 1; fi
	grep -m2 "^FAIL" $(CHECKS)/bad/reset_timing.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The reset check, the top's floorplan check, which builds the top through
# placement, and the refusals of both belong in CI. The top's stage check
# needs the partition's timing views, which come from its routed layout,
# and joins CI once those are built there. The simulation of the netlists
# and the flat sessions belong in the sign-off run. make checks runs every
# check on what is built and fails if any fails.
CHECKS_SIGNOFF := check-scan check-flat-timing check-flat-clock check-reset-timing check-liberty top-equiv \
                  check-output-paths check-wide-space

.PHONY: check-output-paths
check-output-paths: $(TOP)/reports/output_paths.txt

.PHONY: checks checks-ci checks-signoff
checks-ci: check-reset $(TOP)/3_3_place.floorplan checks-bad-ci
checks-signoff: $(CHECKS_SIGNOFF) checks-bad

# The reports of each level's own targets: hold buffers, utilization,
# clock latency and room, taps and spares
.PHONY: check-targets
# The spare report keeps its verdict in the log.
check-targets: $(PART_TARGETS) $(TOP_TARGETS)
	@status=0; \
	for report in $^; do \
	  level=$$(dirname $$(dirname $$report)); \
	  case $$report in *spares.txt) verdict=$$level/logs/spares.log;; *) verdict=$$report;; esac; \
	  grep -q "^PASS" $$verdict && ! grep -q "^FAIL" $$verdict || status=1; \
	  grep "^PASS\|^FAIL" $$verdict | sed "s|^|$$(basename $$level) |" || echo "FAIL $$report: no verdict"; \
	done; \
	exit $$status

# The 7.0 ns levels are held to the release 2.1 build, the grade and the
# derivative to the pins of release 2.0, the derivative's assertions to
# their faults, its partition bench's input rules to their broken drivers
# and its case files to their generator; the refusals of the scripts run once, with the 7.0 ns
# levels. The folded, single-port and self-test tops' floorplan refusals
# run with their levels, and the single-port top's writer assertions with
# their faults.
CHECKS_LEVEL := $(if $(GRADE),$(if $(filter _folded,$(GRADE)),check-floorplan-folded-bad check-floorplan-widths-bad top-check-hops,$(if $(filter _sp,$(GRADE)),check-floorplan-sp-bad check-floorplan-widths-bad check-sp-assertions,$(if $(filter _bist,$(GRADE)),check-floorplan-bist-bad check-floorplan-widths-bad check-bist-faults check-bist-faults-bad bist-power bist-power-bad,check-pins))) $(if $(filter _lp,$(GRADE)),check-assertions check-part-rules check-part-cases check-part-cases-bad),check-def-digests checks-bad)

checks:
	@mkdir -p $(CHECKS)
	@status=0; \
	for check in check-reset check-floorplan $(CHECKS_SIGNOFF) check-targets $(CHECKS_LEVEL); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; \
	  then echo "PASS $$check"; else echo "FAIL $$check, see $(CHECKS)/$$check.log"; status=1; fi; \
	done; \
	exit $$status
