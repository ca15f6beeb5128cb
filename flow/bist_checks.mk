# ============================================================================
# bist_checks.mk : memory faults against the built-in self-test
# ============================================================================

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------

# Each fault is written into the kit's model of one memory between clock
# edges while the block runs its self-test from a reset with bist_start
# high. Every fault case must end with bist_done and bist_fail high, and
# the case without a fault with bist_done high and bist_fail low. Runs may
# go side by side (-j4), and each simulation is given one thread.
BIST_DESIGN   ?= designs/trg_top_bist.json
BIST_CHECKS   := $(BUILD)/checks_bist
BIST_RESULTS  := $(BIST_CHECKS)/faults
BIST_TIMEOUT  := 120
BIST_MEMORIES := bank correction result template
BIST_FAULTS   := stuck0 stuck1 no_rise no_fall decoder coupling

# $(call bist_case,folder,plusargs,expected bist_fail): one run of the
# fault bench on the design description's sources, moved to $(SRC_BIST),
# and its verdict. The verdict is taken from the values of bist_done and
# bist_fail that the bench prints, not from its own word.
bist_case = rm -rf $(1) && mkdir -p $(1) && \
  jq -r '.files[]' $(BIST_DESIGN) > $(1)/design.f 2> /dev/null && [ -s $(1)/design.f ]; listed=$$?; \
  { printf '%s\n' -DFUNCTIONAL $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v $(SRAM_MODELS); \
    sed "s\#^build/src_bist/\#$(SRC_BIST)/\#" $(1)/design.f; \
    printf '%s\n' $(SRC_BIST)/tb/bist_fault_tb.sv $(2); } > $(1)/files.f; \
  start=$$(date +%s.%N); \
  timeout $(BIST_TIMEOUT) bash -c "$(call simulate,$(1)/files.f,bist_fault_tb,$(1)/sim.log)" > /dev/null; status=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
  line=$$(grep -m1 '^bist_fault ' $(1)/sim.log 2>/dev/null); \
  done=$$(echo "$$line" | sed -n 's/.*: bist_done \([01xz]\) at edge \([0-9]*\), bist_fail \([01xz]\) at edge \([0-9]*\):.*/\1/p'); \
  done_edge=$$(echo "$$line" | sed -n 's/.*: bist_done \([01xz]\) at edge \([0-9]*\), bist_fail \([01xz]\) at edge \([0-9]*\):.*/\2/p'); \
  failed=$$(echo "$$line" | sed -n 's/.*: bist_done \([01xz]\) at edge \([0-9]*\), bist_fail \([01xz]\) at edge \([0-9]*\):.*/\3/p'); \
  fail_edge=$$(echo "$$line" | sed -n 's/.*: bist_done \([01xz]\) at edge \([0-9]*\), bist_fail \([01xz]\) at edge \([0-9]*\):.*/\4/p'); \
  name="$(notdir $(1))"; \
  if [ $$listed -ne 0 ]; then verdict="FAIL $$name: no file list from $(BIST_DESIGN)"; \
  elif [ $$status -eq 124 ]; then verdict="FAIL $$name: timed out after $(BIST_TIMEOUT) s"; \
  elif [ $$status -ne 0 ] || [ -z "$$done" ]; then verdict="FAIL $$name: no verdict line (exit $$status)"; \
  elif [ "$$done" != 1 ]; then verdict="FAIL $$name: bist_done $$done at the end"; \
  elif [ "$$failed" != "$(3)" ]; then verdict="FAIL $$name: bist_fail $$failed at the end, $(3) expected"; \
  else verdict="PASS $$name: bist_done at edge $$done_edge, bist_fail $$failed (at edge $$fail_edge), $$seconds s"; fi; \
  echo "$$verdict" > $(1)/verdict

BIST_CLEAN := bist-fault-none
BIST_FAULT := $(foreach memory,$(BIST_MEMORIES),$(addprefix bist-fault-$(memory)-,$(BIST_FAULTS)))
BIST_BAD   := bist-bad-clean-as-fault bist-bad-late-fault

.PHONY: check-bist-faults check-bist-faults-bad $(BIST_CLEAN) $(BIST_FAULT) $(BIST_BAD)
$(BIST_CLEAN) $(BIST_FAULT) $(BIST_BAD): THREADS := 1

# Clean run
$(BIST_CLEAN): $(SRC_BIST)/applied
	@$(call bist_case,$(BIST_RESULTS)/none,+memory=bank +fault=none,0)

# Fault runs, named memory-fault
$(BIST_FAULT): bist-fault-%: $(SRC_BIST)/applied
	@$(call bist_case,$(BIST_RESULTS)/$*,+memory=$(firstword $(subst -, ,$*)) +fault=$(lastword $(subst -, ,$*)),1)

# Verdicts, one line a case; a case without a verdict fails.
check-bist-faults: $(BIST_CLEAN) $(BIST_FAULT)
	@status=0; \
	for case in none $(BIST_FAULT:bist-fault-%=%); do \
	  if [ -s $(BIST_RESULTS)/$$case/verdict ]; then cat $(BIST_RESULTS)/$$case/verdict; \
	  else echo "FAIL $$case: no verdict"; status=1; fi; \
	  grep -q "^PASS" $(BIST_RESULTS)/$$case/verdict 2>/dev/null || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Refusals
# ----------------------------------------------------------------------------

# The judgement must refuse the clean run taken as a fault case, and a
# stuck-at-1 cell of u_part1's template memory that appears only after the
# test's last compare, where no read of the test can reach it. Each must end in a FAIL
# verdict from a run that reached the bench's end.
bist-bad-clean-as-fault: $(SRC_BIST)/applied
	@$(call bist_case,$(BIST_CHECKS)/bad/clean_as_fault,+memory=bank +fault=none,1)

bist-bad-late-fault: $(SRC_BIST)/applied
	@$(call bist_case,$(BIST_CHECKS)/bad/late_fault,+memory=template +fault=stuck1 +late,1)

check-bist-faults-bad: $(BIST_BAD)
	@status=0; \
	for case in clean_as_fault late_fault; do \
	  verdict=$$(cat $(BIST_CHECKS)/bad/$$case/verdict 2>/dev/null); \
	  echo "$${verdict:-FAIL $$case: no verdict}"; \
	  case "$$verdict" in \
	    "FAIL $$case: bist_fail 0 at the end, 1 expected") ;; \
	    *) echo "the fault check did not refuse $$case"; status=1 ;; \
	  esac; \
	done; \
	exit $$status
