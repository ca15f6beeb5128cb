# ============================================================================
# cut.mk : routing tracks used across the middle cut of the spine
# ============================================================================

# Reports go to a folder of their own, so that the check never writes
# into a level's build folder.
CUT_WORK ?= $(BUILD)/cut_usage

# Every layer is held to 85% of its free tracks at the cut, the share
# that global routing leaves on Metal4 and Metal5. Metal3 is not held to
# its 50%, because the routed 2.0 top already crosses the middle at more
# than that, and detailed routing closes there.
CUT_LIMIT ?= 0.85

# The die's center line unless a position in um is given
CUT_X ?=

# The check walks the database in Tcl, so one thread serves.
top-cut-usage cut-usage top-check-cut-bad: THREADS := 1

# $(call cut_usage,def,start def or nothing,table,log)
cut_usage = $(TOP_CHECK) CHECK_DEF=$(1) CHECK_START_DEF=$(2) CHECK_CUT_X=$(CUT_X) \
  CHECK_CUT_LIMIT="$(CUT_LIMIT)" CHECK_OUT=$(3) $(call layout,scripts/cut_usage.tcl,$(4))

# ----------------------------------------------------------------------------
# Routed 2.0 top
# ----------------------------------------------------------------------------

# The check reads what is built and rebuilds nothing, so a missing DEF
# fails it.
.PHONY: top-cut-usage
top-cut-usage:
	mkdir -p $(CUT_WORK)
	$(call cut_usage,$(TOP)/6_final.def,,$(CUT_WORK)/trg_top.txt,$(CUT_WORK)/trg_top.log)
	cat $(CUT_WORK)/trg_top.txt

# ----------------------------------------------------------------------------
# Any layout against its start
# ----------------------------------------------------------------------------

# make cut-usage CUT_DEF=changed.def CUT_START_DEF=start.def [CUT_NAME=name]
CUT_DEF       ?=
CUT_START_DEF ?=
CUT_NAME      ?= $(basename $(notdir $(CUT_DEF)))

.PHONY: cut-usage
cut-usage:
	test -n "$(CUT_DEF)" || (echo "cut-usage: CUT_DEF names no layout"; exit 1)
	mkdir -p $(CUT_WORK)
	$(call cut_usage,$(CUT_DEF),$(CUT_START_DEF),$(CUT_WORK)/$(CUT_NAME).txt,$(CUT_WORK)/$(CUT_NAME).log)
	cat $(CUT_WORK)/$(CUT_NAME).txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The check must refuse the routed top with a Metal3 wire added on every
# free track of the cut, a top with no wires and a layout with no
# partitions.
CUT_BAD := $(CUT_WORK)/bad

.PHONY: top-check-cut-bad
top-check-cut-bad:
	mkdir -p $(CUT_BAD)
	python3 tests/cases/cut_usage/make_crowded_cut.py --def $(TOP)/6_final.def --out $(CUT_BAD)/crowded.def
	if $(call cut_usage,$(CUT_BAD)/crowded.def,$(TOP)/6_final.def,$(CUT_BAD)/crowded.txt,$(CUT_BAD)/crowded.log) > /dev/null; \
	  then echo "cut_usage passed a cut over its limit"; exit 1; fi
	grep "^Metal3 \|^FAIL" $(CUT_BAD)/crowded.txt
	if $(call cut_usage,$(TOP)/3_3_place.def,,$(CUT_BAD)/placed.txt,$(CUT_BAD)/placed.log) > /dev/null; \
	  then echo "cut_usage passed a top without wires"; exit 1; fi
	grep "^FAIL" $(CUT_BAD)/placed.txt
	if CHECK_MACROS=$(PART_SRAM) CHECK_DEF=$(PART)/6_final.def CHECK_CUT_LIMIT="$(CUT_LIMIT)" CHECK_OUT=$(CUT_BAD)/partition.txt \
	  $(call layout,scripts/cut_usage.tcl,$(CUT_BAD)/partition.log) > /dev/null; \
	  then echo "cut_usage passed a layout without partitions"; exit 1; fi
	grep "^FAIL" $(CUT_BAD)/partition.txt
