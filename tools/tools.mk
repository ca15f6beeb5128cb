# ============================================================================
# tools.mk : commands of the synthesis, layout and equivalence tools
# ============================================================================

THREADS ?= 8

SYNTH := gatesyn
PNR   := laypnr
EQUIV := eqcheck
SIM   := poppy

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,top,folder,sdc,sources,macro libs,macro lefs,black boxes[,kept units])
synthesize = $(SYNTH) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) \
  -sources "$(4)" -macro_libs "$(5)" -macro_lefs "$(6)" -blackboxes "$(7)" -keep_units "$(8)" \
  -cell_lib $(CELL_LIB_slow) -tech_lef $(TECH_LEF) -cell_lef $(CELL_LEF) \
  -threads $(THREADS) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,script,log); a script that stops on an error fails the step.
layout = $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || (tail -20 $(2); exit 1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equivalence,top,folder,netlist,stages,sources,libs,removed outputs,constants[,open box pins])
# The checker refuses links and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
  $(SYNTH) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) \
    $(foreach port,$(7),--remove-port $(port)) \
    -o $(2)/in/reference.v $(5) > $(2)/reference.log 2>&1 && \
  cp -r $(4) $(2)/in/stages && \
  tclsh tools/equiv_job.tcl $(1) $(3) $(2) "$(6)" "$(7)" "$(8)" "$(9)" && \
  folder=$$(realpath $(2)) && cd $$folder && \
  $(EQUIV) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -3 $$folder/equiv.log; exit $$status

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,file list,top,log); four-state, timing checks and paths off,
# and an error or failed assertion fails the step.
simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) -nospecify > $(3) 2>&1 \
  || (tail -20 $(3); exit 1)
