# ============================================================================
# Makefile : synthesis, layout, checks and views of the trigger block
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_DIR     := $(KIT_DIR)/sg13g2_stdcell
SRAM_DIR     := $(KIT_DIR)/sg13g2_sram
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# The open flow's technology and cell LEFs, which sign-off reads too
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_slow := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call sram_lib,macro,corner) and $(call sram_lef,macro)
sram_lib = $(SRAM_DIR)/lib/$(1)_$(2).lib
sram_lef = $(SRAM_DIR)/lef/$(1).lef

BUILD := build

# The grade of the block: empty for the 7.0 ns levels, _160 for the levels
# of the 160 MHz grade at 6.25 ns, _lp for the power-recovered derivative
# at 7.0 ns, _folded and _sp for its folded and single-port derivatives,
# and _bist for the derivative with its memory self-test
GRADE ?=

include tools/tools.mk
include flow/trg_part/part.mk
include flow/trg_top/top.mk
include flow/checks.mk
include flow/views.mk
include flow/liberty.mk
include flow/cut.mk
ifeq ($(GRADE),)
include flow/trg_top_21/eco.mk
endif
include flow/compare.mk
include flow/power.mk
include flow/sp_checks.mk
include flow/bist_checks.mk
include flow/bist_power.mk

.PHONY: all
all: part-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench on the RTL of each level and of the 2.1 patch, its coverage and
# the mutants it catches. Sign-off exits with 1 only on a failure, so an open item on the
# pending list passes here.
CI_LEVELS := trg_part trg_top trg_top_21 trg_part_160 trg_top_160 trg_part_lp trg_top_lp trg_top_folded trg_top_sp \
             trg_top_bist

.PHONY: ci $(addprefix ci-function-,$(CI_LEVELS))
$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_$* \
	  > $(BUILD)/signoff/ci_$*.log 2>&1 || (cat $(BUILD)/signoff/ci_$*.log; exit 1)
	tail -3 $(BUILD)/signoff/ci_$*.log

ci-function-trg_top_21 ci-function-trg_top_160: $(ECO_SRC)/applied
ci-function-trg_part_lp ci-function-trg_top_lp ci-function-trg_top_folded: $(SRC_LP)/applied
ci-function-trg_top_sp: $(SRC_SP)/applied
ci-function-trg_top_bist: $(SRC_BIST)/applied

# The assertions of the derivative's patch, each fired by its fault, the
# input rules of its partition bench, each failed by its broken driver,
# and the partition bench's case files against their generator
.PHONY: ci-assertions
ci-assertions:
	$(MAKE) -j4 check-assertions
	$(MAKE) -j4 check-part-rules
	$(MAKE) check-part-cases check-part-cases-bad
	$(MAKE) -j4 check-sp-assertions
	$(MAKE) -j4 check-bist-faults
	$(MAKE) check-bist-faults-bad

# The folded top through placement on the derivative partition's views,
# with its early sign-off run, its floorplan check and hop estimate, and
# their refusals, the channel widths' too
.PHONY: ci-folded
ci-folded:
	$(MAKE) GRADE=_lp part-views
	$(MAKE) GRADE=_folded top-early $(BUILD)/trg_top_folded/3_3_place.floorplan
	$(MAKE) GRADE=_folded check-floorplan-folded-bad top-check-hops check-floorplan-widths-bad

# The single-port top through placement on the same views, with its early
# sign-off run, its floorplan check and that check's refusals, the channel
# widths' too
.PHONY: ci-sp
ci-sp:
	$(MAKE) GRADE=_lp part-views
	$(MAKE) GRADE=_sp top-early $(BUILD)/trg_top_sp/3_3_place.floorplan
	$(MAKE) GRADE=_sp check-floorplan-sp-bad check-floorplan-widths-bad

# The self-test's top through placement on the same views, with its early
# sign-off run, its floorplan check and that check's refusals, the channel
# widths' too
.PHONY: ci-bist
ci-bist:
	$(MAKE) GRADE=_lp part-views
	$(MAKE) GRADE=_bist top-early $(BUILD)/trg_top_bist/3_3_place.floorplan
	$(MAKE) GRADE=_bist check-floorplan-bist-bad check-floorplan-widths-bad

# The levels' function runs, three at a time, since each is a sign-off run
# of its own; then the partition through global placement with its checks
# and the equivalence proof, both levels' constraints by the early sign-off
# run, and the own checks that need no routed top.
.PHONY: ci-functions
ci-functions: $(addprefix ci-function-,$(CI_LEVELS))

ci:
	$(MAKE) -j3 ci-functions
	$(MAKE) ci-assertions part-ci part-early part-views top-early checks-ci ci-folded ci-sp ci-bist

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from its sources to GDS and through the sign-off command,
# the partition first since the top's run reads its verdict, then the
# hand-off views and the project's own checks on the routed block. The
# checks also run where a view fails, and either failure fails the target.
# The main figures of the latest whole sign-off run of each level, which
# the next run's record check compares with, are written to the run table.
.PHONY: record
record:
	python3 scripts/record_figures.py trg_part trg_top runs/signoff.csv

# The 160 MHz grade, the power-recovered derivative and its folded,
# single-port and self-test tops follow with their own levels, views and
# checks.
.PHONY: signoff grade-signoff lp-signoff folded-signoff sp-signoff bist-signoff
signoff: part-signoff
	$(MAKE) top-signoff
	$(MAKE) eco-signoff
	$(MAKE) grade-signoff
	$(MAKE) lp-signoff
	$(MAKE) folded-signoff
	$(MAKE) sp-signoff
	$(MAKE) bist-signoff
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) GRADE=_160 views || status=1; \
	$(MAKE) GRADE=_160 checks || status=1; \
	$(MAKE) GRADE=_lp views || status=1; \
	$(MAKE) GRADE=_lp checks || status=1; \
	$(MAKE) GRADE=_folded views || status=1; \
	$(MAKE) GRADE=_folded checks || status=1; \
	$(MAKE) GRADE=_sp views || status=1; \
	$(MAKE) GRADE=_sp checks || status=1; \
	$(MAKE) GRADE=_bist views || status=1; \
	$(MAKE) GRADE=_bist checks || status=1; \
	exit $$status

grade-signoff:
	$(MAKE) GRADE=_160 part-signoff
	$(MAKE) GRADE=_160 top-signoff

lp-signoff:
	$(MAKE) GRADE=_lp part-signoff
	$(MAKE) GRADE=_lp top-signoff

folded-signoff:
	$(MAKE) GRADE=_folded top-signoff

sp-signoff:
	$(MAKE) GRADE=_sp top-signoff

bist-signoff:
	$(MAKE) GRADE=_bist top-signoff
