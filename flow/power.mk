# ============================================================================
# power.mk : own checks of the power-recovered derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Assertions of the release 2.3 patch
# ----------------------------------------------------------------------------

# The clean sources must pass every bench run with no assertion failed, and
# each fault under POWER_FAULTS must fire its own assertion in the run that
# its first line names. Run with -j4: every run takes one thread.
ASSERTIONS        := $(BUILD)/checks_lp/assertions
ASSERTIONS_DESIGN := designs/trg_top_lp.json
POWER_FAULTS      ?= tests/cases/power_faults
POWER_ASSERTIONS  := terms_loaded first_loaded second_loaded score_loaded stage_loaded \
                     local_loaded wdata_loaded
ASSERTION_RUNS    := $(shell jq -r '.bench.plusargs[] | split(" ")[0] | ltrimstr("+test=")' $(ASSERTIONS_DESIGN) 2>/dev/null)
ASSERTION_TIMEOUT := 120

# A fired assertion is found in the log by its path in the design.
assertion_path = trg_tb\.dut(\.[a-z0-9_]+(\[[0-9]+\])?)*\.($(1))\b
ANY_ASSERTION := $(shell echo $(POWER_ASSERTIONS) | tr ' ' '|')

# $(call bench_list,sources,run,file list): the design description's
# sources and the run's plusargs, moved from the derivative's sources to
# the given folder. The plusargs ride in the file list, since the simulate
# step takes none of its own. The clock gates are the kit's cells, so the
# kit's cell models are read with the memory models, as in the reset check.
bench_list = { printf '%s\n' -DFUNCTIONAL $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v $(SRAM_MODELS); \
  jq -r --arg run "$(2)" '.files[], .bench.files[], (.bench.plusargs[] | select(split(" ")[0] == "+test=" + $$run) | split(" ")[])' \
    $(ASSERTIONS_DESIGN) | sed "s\#$(SRC_LP)/\#$(1)/\#"; } > $(3)

ASSERTIONS_CLEAN := $(addprefix assertions-clean-,$(ASSERTION_RUNS))
ASSERTIONS_FAULT := $(addprefix assertions-fault-,$(POWER_ASSERTIONS))

.PHONY: check-assertions $(ASSERTIONS_CLEAN) $(ASSERTIONS_FAULT)
$(ASSERTIONS_CLEAN) $(ASSERTIONS_FAULT): THREADS := 1

# Clean run
$(ASSERTIONS_CLEAN): assertions-clean-%: $(SRC_LP)/applied
	@rm -rf $(ASSERTIONS)/clean_$*
	@mkdir -p $(ASSERTIONS)/clean_$*
	@folder=$(ASSERTIONS)/clean_$*; \
	$(call bench_list,$(SRC_LP),$*,$$folder/files.f); \
	timeout $(ASSERTION_TIMEOUT) bash -c "$(call simulate,$$folder/files.f,trg_tb,$$folder/sim.log)" > /dev/null; status=$$?; \
	fired=$$(grep -cE "$(call assertion_path,$(ANY_ASSERTION))" $$folder/sim.log 2>/dev/null); fired=$${fired:-0}; \
	last=$$(tail -1 $$folder/sim.log); \
	if ! grep -q "^+test=$*$$" $$folder/files.f; then verdict="FAIL clean $*: no such run in $(ASSERTIONS_DESIGN)"; \
	elif [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ $$fired -ne 0 ]; \
	  then verdict="FAIL clean $*: exit $$status, $$fired assertion failures, last line: $$last"; \
	else verdict="PASS clean $*: BENCH PASS, no assertion failed"; fi; \
	echo "$$verdict" > $$folder/verdict

# Fault run. A fault passes only where the patch applies, the simulator
# fails, the bench reaches its end and the named assertion is in the log.
$(ASSERTIONS_FAULT): assertions-fault-%: $(SRC_LP)/applied
	@rm -rf $(ASSERTIONS)/fault_$*
	@mkdir -p $(ASSERTIONS)/fault_$*
	@folder=$(ASSERTIONS)/fault_$*; fault=$(POWER_FAULTS)/$*.patch; \
	run=$$(sed -n '1s/^Deliberate test fault: must fire $* in the \([a-z]*\) run\.$$/\1/p' $$fault 2>/dev/null); \
	if [ -z "$$run" ]; then verdict="FAIL fault $*: $$fault missing or its first line names no run for $*"; \
	elif ! cp -r $(SRC_LP) $$folder/src || ! patch -d $$folder/src -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$fault > $$folder/patch.log 2>&1; \
	  then verdict="FAIL fault $*: $$fault does not apply"; \
	else \
	  $(call bench_list,$$folder/src,$$run,$$folder/files.f); \
	  timeout $(ASSERTION_TIMEOUT) bash -c "$(call simulate,$$folder/files.f,trg_tb,$$folder/sim.log)" > /dev/null; status=$$?; \
	  fired=$$(grep -cE "$(call assertion_path,$*)" $$folder/sim.log 2>/dev/null); fired=$${fired:-0}; \
	  others=$$(grep -oE "$(call assertion_path,$(ANY_ASSERTION))" $$folder/sim.log | sed 's/.*\.//' | sort -u | paste -sd ' '); \
	  last=$$(tail -1 $$folder/sim.log); \
	  if ! grep -q "^+test=$$run$$" $$folder/files.f; then verdict="FAIL fault $*: no $$run run in $(ASSERTIONS_DESIGN)"; \
	  elif [ $$status -eq 0 ]; then verdict="FAIL fault $*: the $$run run passed, $* never fired"; \
	  elif [ $$status -eq 124 ]; then verdict="FAIL fault $*: the $$run run timed out after $(ASSERTION_TIMEOUT) s"; \
	  elif [ "$${last#BENCH }" = "$$last" ]; then verdict="FAIL fault $*: the $$run run stopped before the bench's end (exit $$status)"; \
	  elif [ $$fired -eq 0 ]; then verdict="FAIL fault $*: the $$run run failed without $* (fired: $${others:-none})"; \
	  else verdict="PASS fault $*: $* failed $$fired times in the $$run run (fired: $$others)"; fi; \
	fi; \
	echo "$$verdict" > $$folder/verdict

# Verdicts, one line a case; a case without a verdict fails.
check-assertions: $(ASSERTIONS_CLEAN) $(ASSERTIONS_FAULT)
	@status=0; \
	[ -n "$(ASSERTION_RUNS)" ] || { echo "FAIL no bench runs read from $(ASSERTIONS_DESIGN)"; status=1; }; \
	for case in $(ASSERTIONS_CLEAN:assertions-clean-%=clean_%) $(ASSERTIONS_FAULT:assertions-fault-%=fault_%); do \
	  if [ -s $(ASSERTIONS)/$$case/verdict ]; then cat $(ASSERTIONS)/$$case/verdict; \
	  else echo "FAIL $$case: no verdict"; status=1; fi; \
	  grep -q "^PASS" $(ASSERTIONS)/$$case/verdict 2>/dev/null || status=1; \
	done; \
	exit $$status
