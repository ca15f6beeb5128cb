# ============================================================================
# liberty.mk : the kit's cell Liberty against sign-off's
# ============================================================================

LIBERTY := $(BUILD)/liberty_compare

# The layout flow and the own checks read the kit's cell library, and
# sign-off reads the copy in the open flow's platform, of another revision.
# A session reads the platform's when CELL_LIBRARY_DIR names its folder.
LIBERTY_LIBRARIES := kit platform
liberty_switch_platform := CELL_LIBRARY_DIR=$(PLATFORM_DIR)

liberty_file_slow := sg13g2_stdcell_slow_1p08V_125C
liberty_file_typ  := sg13g2_stdcell_typ_1p20V_25C
liberty_file_fast := sg13g2_stdcell_fast_1p32V_m40C

LIBERTY_NETLISTS := $(PART)/6_final.v $(TOP)/6_final.v
LIBERTY_INPUTS   := $(LIBERTY_NETLISTS) $(PART)/6_final.def $(TOP)/6_final.def $(PART)/views/trg_part.lef

# ----------------------------------------------------------------------------
# Arcs and pin loads of the cells in both routed levels
# ----------------------------------------------------------------------------

# $(call liberty_arcs,corner); differences are the platform's less the kit's
liberty_arcs = $(PYTHON_EXE) scripts/liberty_compare.py --corner $(1) \
  --base $(CELL_DIR)/lib/$(liberty_file_$(1)).lib --other $(PLATFORM_DIR)/lib/$(liberty_file_$(1)).lib \
  --netlist $(LIBERTY_NETLISTS) --out $(LIBERTY)/arcs_$(1).tsv > $(LIBERTY)/arcs_$(1).txt 2>&1

.PHONY: liberty-arcs
liberty-arcs:
	mkdir -p $(LIBERTY)
	for input in $(LIBERTY_NETLISTS); do [ -f $$input ] || { echo "liberty-arcs: no $$input"; exit 1; }; done
	status=0; \
	$(foreach corner,slow typ fast,$(call liberty_arcs,$(corner)) || status=1; cat $(LIBERTY)/arcs_$(corner).txt;) \
	exit $$status

# ----------------------------------------------------------------------------
# Slack of each level and flat, with each library
# ----------------------------------------------------------------------------

# The partition's views are written afresh with each library, from the
# constraints without the clock port's driving cell, as the flow's are.
$(LIBERTY)/trg_part.view.sdc: $(PART_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Sign-off's extraction of a level at the corner $rc where it is not older
# than the routed DEF, else the flow's own, as the flat session takes them
liberty_spef = $$(spef=$(BUILD)/signoff/$(1)/parasitics/$$rc.spef; \
  [ -f $$spef ] && ! [ $(BUILD)/$(1)/6_final.def -nt $$spef ] || spef=$(BUILD)/$(1)/6_final.spef; echo $$spef)

LIBERTY_PART := CHECK_MACROS=$(PART_SRAM) CHECK_DEF=$(PART)/6_final.def
LIBERTY_TOP  := CHECK_MACROS="$(TOP_SRAMS)" CHECK_DEF=$(TOP)/6_final.def CHECK_LEFS=$(PART)/views/trg_part.lef

# Worst setup and hold of every session as one line each: library, level,
# corner, check, slack in ns and the worst path's endpoint
liberty_rows = awk -v library=$(1) ' \
  $$1 == "level" && $$5 == "WNS" { printf "%-9s %-9s %-5s %-6s %7s  %s\n", library, $$2, $$3, $$4, $$6, $$NF } \
  $$1 ~ /^(PASS|FAIL)$$/ && $$5 == "WNS" { slack[$$4] = $$6 } \
  $$1 == "func" && $$3 == "worst" { corner = $$2; sub(":", "", corner); \
    printf "%-9s %-9s %-5s %-6s %7s  %s\n", library, "flat", corner, $$4, slack[$$4], $$NF }'

# Each endpoint's slack with the platform's library less the kit's, joined
# by check and endpoint: the least and largest shift with their endpoints,
# and how many endpoints lose more than 5 ps
liberty_shifts = awk -F'\t' -v label="$(1)" ' \
  NR == FNR { kit[$$1 FS $$2] = $$3; next } \
  ($$1 FS $$2) in kit { shift = $$3 - kit[$$1 FS $$2]; count[$$1]++; worse[$$1] += shift < -0.005; \
    if (!($$1 in low) || shift < low[$$1]) { low[$$1] = shift; lowend[$$1] = $$2 } \
    if (!($$1 in high) || shift > high[$$1]) { high[$$1] = shift; highend[$$1] = $$2 } } \
  END { for (check in count) printf "%-14s %-5s %6d endpoints, shift %+.4f ns (%s) to %+.4f ns (%s), %d lose over 5 ps\n", \
    label, check, count[check], low[check], lowend[check], high[check], highend[check], worse[check] }'

# Functional mode at slow and fast, with each library throughout, and the
# top once more as sign-off reads it: the platform's cells beside the
# partition's views of the flow, which are characterized with the kit's.
# A flat session whose budgets fail still gives its slack, and only one
# that ends early fails the target.
.PHONY: liberty-timing
liberty-timing: THREADS := 4
liberty-timing: $(LIBERTY)/trg_part.view.sdc
	for input in $(LIBERTY_INPUTS); do [ -f $$input ] || { echo "liberty-timing: no $$input"; exit 1; }; done
	status=0; \
	for library in $(LIBERTY_LIBRARIES); do \
	  out=$(LIBERTY)/timing/$$library; mkdir -p $$out; \
	  switch="$(liberty_switch_platform)"; [ $$library = platform ] || switch=; \
	  for corner in slow fast; do \
	    case $$corner in slow) rc=$(rc_slow);; fast) rc=$(rc_fast);; esac; \
	    env $$switch $(LIBERTY_PART) CHECK_SDC=$< CHECK_CORNER=$$corner CHECK_SPEF=$(call liberty_spef,trg_part) \
	      CHECK_MODEL=$$out/trg_part_$$corner.lib $(call layout,scripts/level_timing.tcl,$$out/view_$$corner.log) || status=1; \
	    env $$switch $(LIBERTY_PART) CHECK_SDC=$(PART_SDC) CHECK_CORNER=$$corner CHECK_SPEF=$(call liberty_spef,trg_part) \
	      CHECK_SLACKS=$$out/trg_part_$$corner.tsv \
	      $(call layout,scripts/level_timing.tcl,$$out/trg_part_$$corner.log) || status=1; \
	    env $$switch $(LIBERTY_TOP) CHECK_LIBS="$$corner $$out/trg_part_$$corner.lib" CHECK_SDC=$(TOP_SDC) \
	      CHECK_CORNER=$$corner CHECK_SPEF=$(call liberty_spef,trg_top) CHECK_SLACKS=$$out/trg_top_$$corner.tsv \
	      $(call layout,scripts/level_timing.tcl,$$out/trg_top_$$corner.log) || status=1; \
	    env $$switch $(VIEW_FLAT) FLAT_MODE=func FLAT_CORNER=$$corner \
	      $(call layout,scripts/flat_timing.tcl,$$out/flat_$$corner.log) > /dev/null || true; \
	    grep -q "^flat_timing func $$corner:" $$out/flat_$$corner.log || { echo "no flat result in $$out/flat_$$corner.log"; status=1; }; \
	  done; \
	done; \
	out=$(LIBERTY)/timing/signoff; mkdir -p $$out; \
	for corner in slow fast; do \
	  case $$corner in slow) rc=$(rc_slow);; fast) rc=$(rc_fast);; esac; \
	  $(liberty_switch_platform) $(LIBERTY_TOP) CHECK_LIBS="$$corner $(PART)/views/signoff/trg_part_$$corner.lib" \
	    CHECK_SDC=$(TOP_SDC) CHECK_CORNER=$$corner CHECK_SPEF=$(call liberty_spef,trg_top) \
	    $(call layout,scripts/level_timing.tcl,$$out/trg_top_$$corner.log) || status=1; \
	done; \
	for library in $(LIBERTY_LIBRARIES); do \
	  grep -h "^level: cells\|^flat: cell" $(LIBERTY)/timing/$$library/trg_part_slow.log $(LIBERTY)/timing/$$library/flat_slow.log; \
	done; \
	for library in $(LIBERTY_LIBRARIES); do \
	  for log in trg_part_slow trg_part_fast trg_top_slow trg_top_fast flat_slow flat_fast; do \
	    $(call liberty_rows,$$library) $(LIBERTY)/timing/$$library/$$log.log; \
	  done; \
	done | tee $(LIBERTY)/timing/slack.txt; \
	for log in trg_top_slow trg_top_fast; do \
	  $(call liberty_rows,signoff) $(LIBERTY)/timing/signoff/$$log.log; \
	done | tee -a $(LIBERTY)/timing/slack.txt; \
	for level in trg_part trg_top; do for corner in slow fast; do \
	  $(call liberty_shifts,$$level $$corner) $(LIBERTY)/timing/kit/$${level}_$$corner.tsv \
	    $(LIBERTY)/timing/platform/$${level}_$$corner.tsv; \
	done; done | sort | tee $(LIBERTY)/timing/shifts.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The comparison must refuse a truncated Liberty and a cell that a library
# lacks, and the level's timing a missing extraction.
.PHONY: liberty-compare-bad
liberty-compare-bad: THREADS := 4
liberty-compare-bad: $(LIBERTY)/trg_part.view.sdc
	mkdir -p $(LIBERTY)/bad
	head -n 20000 $(CELL_DIR)/lib/$(liberty_file_slow).lib > $(LIBERTY)/bad/truncated.lib
	if $(PYTHON_EXE) scripts/liberty_compare.py --corner slow --base $(CELL_DIR)/lib/$(liberty_file_slow).lib \
	  --other $(LIBERTY)/bad/truncated.lib --cells tests/cases/liberty_compare/cells.txt \
	  --out $(LIBERTY)/bad/truncated.tsv > $(LIBERTY)/bad/truncated.log 2>&1; \
	  then echo "liberty_compare passed a truncated Liberty"; exit 1; fi
	cat $(LIBERTY)/bad/truncated.log
	if $(PYTHON_EXE) scripts/liberty_compare.py --corner slow --base $(CELL_DIR)/lib/$(liberty_file_slow).lib \
	  --other $(PLATFORM_DIR)/lib/$(liberty_file_slow).lib --cells tests/cases/liberty_compare/missing_cell.txt \
	  --out $(LIBERTY)/bad/missing.tsv > $(LIBERTY)/bad/missing.log 2>&1; \
	  then echo "liberty_compare passed a cell that no library has"; exit 1; fi
	cat $(LIBERTY)/bad/missing.log
	if CELL_LIBRARY_DIR=$(PLATFORM_DIR) $(LIBERTY_PART) CHECK_SDC=$< CHECK_CORNER=slow CHECK_SPEF=$(LIBERTY)/bad/none.spef \
	  $(call layout,scripts/level_timing.tcl,$(LIBERTY)/bad/level_timing.log) > /dev/null; \
	  then echo "level_timing passed a missing extraction"; exit 1; fi
	grep "does not exist" $(LIBERTY)/bad/level_timing.log

.PHONY: liberty-compare
liberty-compare: liberty-compare-bad liberty-arcs liberty-timing
