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

# ----------------------------------------------------------------------------
# Input rules of the derivative's partition bench
# ----------------------------------------------------------------------------

# The partition bench checks the interface's input rules on its own drivers.
# Each clean run must pass with no rule broken; each driver that +break
# spoils on purpose must fail on its own rule's check, in the workload run.
PART_DESIGN   := designs/trg_part_lp.json
PART_RULES    := $(BUILD)/checks_lp/part_rules
PART_RULE_SET := reset test_mode center chain access pass window
PART_RUNS     := $(shell jq -r '.bench.plusargs[] | split(" ")[0] | ltrimstr("+test=")' $(PART_DESIGN) 2>/dev/null)

# $(call part_list,run,file list[,rule])
part_list = { printf '%s\n' -DFUNCTIONAL $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v $(SRAM_MODELS); \
  jq -r --arg run "$(1)" '.files[], .bench.files[], (.bench.plusargs[] | select(split(" ")[0] == "+test=" + $$run) | split(" ")[])' \
    $(PART_DESIGN); $(if $(3),echo +break=$(3);) } > $(2)

PART_RULES_CLEAN := $(addprefix part-rules-clean-,$(PART_RUNS))
PART_RULES_BREAK := $(addprefix part-rules-break-,$(PART_RULE_SET))

.PHONY: check-part-rules $(PART_RULES_CLEAN) $(PART_RULES_BREAK)
$(PART_RULES_CLEAN) $(PART_RULES_BREAK): THREADS := 1

$(PART_RULES_CLEAN): part-rules-clean-%: $(SRC_LP)/applied
	@rm -rf $(PART_RULES)/clean_$*
	@mkdir -p $(PART_RULES)/clean_$*
	@folder=$(PART_RULES)/clean_$*; \
	$(call part_list,$*,$$folder/files.f); \
	timeout $(ASSERTION_TIMEOUT) bash -c "$(call simulate,$$folder/files.f,part_tb,$$folder/sim.log)" > /dev/null; status=$$?; \
	broken=$$(grep -c "^input rule" $$folder/sim.log); last=$$(tail -1 $$folder/sim.log); \
	if ! grep -q "^+test=$*$$" $$folder/files.f; then verdict="FAIL clean $*: no such run in $(PART_DESIGN)"; \
	elif [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ $$broken -ne 0 ]; \
	  then verdict="FAIL clean $*: exit $$status, $$broken rule checks failed, last line: $$last"; \
	else verdict="PASS clean $*: BENCH PASS, no input rule broken"; fi; \
	echo "$$verdict" > $$folder/verdict

$(PART_RULES_BREAK): part-rules-break-%: $(SRC_LP)/applied
	@rm -rf $(PART_RULES)/break_$*
	@mkdir -p $(PART_RULES)/break_$*
	@folder=$(PART_RULES)/break_$*; \
	$(call part_list,workload,$$folder/files.f,$*); \
	timeout $(ASSERTION_TIMEOUT) bash -c "$(call simulate,$$folder/files.f,part_tb,$$folder/sim.log)" > /dev/null; status=$$?; \
	own=$$(grep -c "^input rule $* broken" $$folder/sim.log); \
	others=$$(grep -o "^input rule [a-z_]*" $$folder/sim.log | sed 's/input rule //' | sort -u | paste -sd ' '); \
	last=$$(tail -1 $$folder/sim.log); \
	if [ $$status -eq 124 ]; then verdict="FAIL break $*: timed out after $(ASSERTION_TIMEOUT) s"; \
	elif [ "$${last#BENCH FAIL: }" = "$$last" ] || [ "$${last%input rule checks failed}" = "$$last" ]; \
	  then verdict="FAIL break $*: the run did not end on failed rule checks (exit $$status, last line: $$last)"; \
	elif [ $$own -eq 0 ]; then verdict="FAIL break $*: the run failed without rule $* (broken: $${others:-none})"; \
	else verdict="PASS break $*: rule $* failed $$own times (broken: $$others)"; fi; \
	echo "$$verdict" > $$folder/verdict

# Verdicts, one line a case; a case without a verdict fails.
check-part-rules: $(PART_RULES_CLEAN) $(PART_RULES_BREAK)
	@status=0; \
	[ -n "$(PART_RUNS)" ] || { echo "FAIL no bench runs read from $(PART_DESIGN)"; status=1; }; \
	for case in $(PART_RULES_CLEAN:part-rules-clean-%=clean_%) $(PART_RULES_BREAK:part-rules-break-%=break_%); do \
	  if [ -s $(PART_RULES)/$$case/verdict ]; then cat $(PART_RULES)/$$case/verdict; \
	  else echo "FAIL $$case: no verdict"; status=1; fi; \
	  grep -q "^PASS" $(PART_RULES)/$$case/verdict 2>/dev/null || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Cases of the derivative's partition bench
# ----------------------------------------------------------------------------

# The workload case replays u_part0's inputs of the block bench's workload
# run: the block's sources and bench run once more with a harness that
# writes those inputs edge by edge, and the generator turns them, with its
# own cases, into the case files. part-cases writes them into the tree;
# check-part-cases writes them into the build folder and compares them with
# the committed ones, and fails on any difference.
PART_CASES     := tests/cases/part
PART_CASES_OUT := $(BUILD)/checks_lp/part_cases
TOP_LP_DESIGN  := designs/trg_top_lp.json

# $(call record_list,file list,recording)
record_list = { printf '%s\n' -DFUNCTIONAL $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v $(SRAM_MODELS); \
  jq -r '.files[], .bench.files[], (.bench.plusargs[] | select(split(" ")[0] == "+test=workload") | split(" ")[])' \
    $(TOP_LP_DESIGN); printf '%s\n' model/record_part_inputs.sv +record=$(2); } > $(1)

.PHONY: part-cases check-part-cases
$(PART_CASES_OUT)/workload.txt: $(SRC_LP)/applied model/record_part_inputs.sv $(TOP_LP_DESIGN)
	@mkdir -p $(PART_CASES_OUT)
	$(call record_list,$(PART_CASES_OUT)/record.f,$@.tmp)
	$(call simulate,$(PART_CASES_OUT)/record.f,record_part_inputs,$(PART_CASES_OUT)/record.log)
	@tail -1 $(PART_CASES_OUT)/record.log | grep -qx "BENCH PASS" || { echo "the block's workload run failed"; exit 1; }
	mv $@.tmp $@

part-cases: $(PART_CASES_OUT)/workload.txt model/make_part_cases.py model/trg_model.py
	python3 model/make_part_cases.py --record $< --record-sp $(SP_RECORD) --out $(PART_CASES)

PART_CASES_REF ?= $(PART_CASES)
check-part-cases: $(PART_CASES_OUT)/workload.txt
	@rm -rf $(PART_CASES_OUT)/cases && mkdir -p $(PART_CASES_OUT)/cases
	@python3 model/make_part_cases.py --record $< --record-sp $(SP_RECORD) --out $(PART_CASES_OUT)/cases
	@status=0; \
	for file in $$(cd $(PART_CASES_OUT)/cases && ls); do \
	  cmp -s $(PART_CASES_OUT)/cases/$$file $(PART_CASES_REF)/$$file || { echo "FAIL $(PART_CASES_REF)/$$file differs from the generator's"; status=1; }; \
	done; \
	for file in $$(cd $(PART_CASES_REF) && ls); do \
	  [ -f $(PART_CASES_OUT)/cases/$$file ] || { echo "FAIL $(PART_CASES_REF)/$$file is not generated"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "PASS $$(ls $(PART_CASES_OUT)/cases | wc -l) case files equal the generator's"; \
	exit $$status

# The comparison on a case file with one changed word must fail.
.PHONY: check-part-cases-bad
check-part-cases-bad: $(PART_CASES_OUT)/workload.txt
	@rm -rf $(PART_CASES_OUT)/bad && mkdir -p $(PART_CASES_OUT)/bad
	@cp $(PART_CASES)/* $(PART_CASES_OUT)/bad/
	@sed -i '3s/^\(.\{20\}\)./\1f/' $(PART_CASES_OUT)/bad/lanes.stim.hex
	@if $(MAKE) --no-print-directory check-part-cases PART_CASES_REF=$(PART_CASES_OUT)/bad > $(PART_CASES_OUT)/bad.log 2>&1; \
	  then echo "check-part-cases passed a changed case file"; exit 1; fi
	@grep "^FAIL" $(PART_CASES_OUT)/bad.log
