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

include tools/tools.mk
include flow/trg_part/part.mk
include flow/trg_top/top.mk
include flow/checks.mk

.PHONY: all ci
all: part-place
ci: part-ci
