# ============================================================================
# Makefile : synthesis, layout, checks and views of the trigger block
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PDK_ROOT ?= /opt/pdk
KIT_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_DIR := $(KIT_DIR)/sg13g2_stdcell
SRAM_DIR := $(KIT_DIR)/sg13g2_sram

TECH_LEF      := $(CELL_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(CELL_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_slow := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call sram_lib,macro,corner) and $(call sram_lef,macro)
sram_lib = $(SRAM_DIR)/lib/$(1)_$(2).lib
sram_lef = $(SRAM_DIR)/lef/$(1).lef

BUILD := build

include tools/tools.mk
include flow/trg_part/part.mk
include flow/trg_top/top.mk

.PHONY: all ci
all: part-place
ci: part-ci
