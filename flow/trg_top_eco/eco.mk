# ============================================================================
# eco.mk : release 1.1 change on the routed 1.0 top level
# ============================================================================

ECO       := $(BUILD)/trg_top_eco
ECO_SRC   := $(BUILD)/eco
ECO_PATCH := eco/count.patch
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The 1.0 sources stay as they are. The patch is applied to a copy, which
# the change's synthesis, bench and sign-off configuration read.
$(ECO_SRC)/applied: $(ECO_PATCH) $(TOP_RTL) tb/trg_tb.sv model/trg_model.py model/make_cases.py $(wildcard tests/cases/*.hex)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO)/synth/trg_top.v: $(ECO_SRC)/applied $(TOP_SDC) tools/synth.tcl
	mkdir -p $(ECO)/synth
	$(call synthesize,trg_top,$(ECO)/synth,$(TOP_SDC),$(ECO_RTL),$(foreach sram,$(TOP_SRAMS),$(call sram_lib,$(sram),slow_1p08V_125C)),$(foreach sram,$(TOP_SRAMS),$(call sram_lef,$(sram))),trg_part)
	grep -E "^(cells|registers|area|worst)" $(ECO)/synth/results.txt

.PHONY: eco-synth
eco-synth: $(ECO)/synth/trg_top.v
