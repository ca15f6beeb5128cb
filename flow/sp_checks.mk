# ============================================================================
# sp_checks.mk : own checks of the single-port frame store derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Writer rules and faults of the release 3.1 and 3.3 patches
# ----------------------------------------------------------------------------

# Every bench run of the derivative must pass with no assertion failed. Each
# fault under SP_FAULTS must make the run that its first line names fail:
# a fault named after an assertion must fire that assertion, and any other
# fault must end in a bench failure or a fired assertion. Runs may go side
# by side (-j4), and each simulation is given one thread.
SP_DESIGN     := designs/trg_top_sp.json
SP_CHECKS     := $(BUILD)/checks_sp
SP_FAULTS     ?= tests/cases/sp_faults
SP_TIMEOUT    := 120
SP_ASSERTIONS := bank_one_access group_one_slot group_written_once word_written_before_read
SP_HAZARDS    := marks_unqualified sequencer_unqualified last_column_unqualified \
                 slot_freed_twice tail_without_wait commit_after_tail budget_ignored
SP_RUNS       := $(shell jq -r '.bench.plusargs[] | split(" ")[0] | ltrimstr("+test=")' $(SP_DESIGN) 2>/dev/null)
SP_RESULTS    := $(SP_CHECKS)/assertions

# The single-port bank's model joins the block's memory models.
SP_SRAM_MODELS = $(sort $(SRAM_MODELS) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v)

# Fired assertions of both patches are found in the log by their path in
# the design.
sp_assertion_path = trg_tb\.dut(\.[a-z0-9_]+(\[[0-9]+\])?)*\.($(1))\b
SP_ANY_ASSERTION  = $(shell echo $(SP_ASSERTIONS) $(POWER_ASSERTIONS) | tr ' ' '|')

# $(call sp_bench_list,sources,run,file list): the design description's
# sources and the run's plusargs, moved from the derivative's sources to
# the given folder
sp_bench_list = { printf '%s\n' -DFUNCTIONAL $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v $(SP_SRAM_MODELS); \
  jq -r --arg run "$(2)" '.files[], .bench.files[], (.bench.plusargs[] | select(split(" ")[0] == "+test=" + $$run) | split(" ")[])' \
    $(SP_DESIGN) | sed "s\#$(SRC_SP)/\#$(1)/\#"; } > $(3)

SP_CLEAN := $(addprefix sp-clean-,$(SP_RUNS))
SP_FAULT := $(addprefix sp-fault-,$(SP_ASSERTIONS) $(SP_HAZARDS))

.PHONY: check-sp-assertions $(SP_CLEAN) $(SP_FAULT)
$(SP_CLEAN) $(SP_FAULT): THREADS := 1

# Clean run
$(SP_CLEAN): sp-clean-%: $(SRC_SP)/applied
	@rm -rf $(SP_RESULTS)/clean_$*
	@mkdir -p $(SP_RESULTS)/clean_$*
	@folder=$(SP_RESULTS)/clean_$*; \
	$(call sp_bench_list,$(SRC_SP),$*,$$folder/files.f); \
	start=$$(date +%s.%N); \
	timeout $(SP_TIMEOUT) bash -c "$(call simulate,$$folder/files.f,trg_tb,$$folder/sim.log)" > /dev/null; status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	fired=$$(grep -cE "$(call sp_assertion_path,$(SP_ANY_ASSERTION))" $$folder/sim.log 2>/dev/null); fired=$${fired:-0}; \
	cycles=$$(tail -2 $$folder/sim.log | head -1 | grep -oE '[0-9]+ cycles$$'); \
	last=$$(tail -1 $$folder/sim.log); \
	if ! grep -q "^+test=$*$$" $$folder/files.f; then verdict="FAIL clean $*: no such run in $(SP_DESIGN)"; \
	elif [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ $$fired -ne 0 ]; \
	  then verdict="FAIL clean $*: exit $$status, $$fired assertion failures, last line: $$last"; \
	else verdict="PASS clean $*: BENCH PASS, no assertion failed, $$cycles in $$seconds s"; fi; \
	echo "$$verdict" > $$folder/verdict

# Fault run. A fault passes only where its patch applies and the bench
# reaches its end, with the named assertion in the log for an assertion's
# fault and with BENCH FAIL or any assertion for the others. The bench's
# failed checks end the run normally, so the exit status alone does not
# tell. The verdict gives the first failed check.
$(SP_FAULT): sp-fault-%: $(SRC_SP)/applied
	@rm -rf $(SP_RESULTS)/fault_$*
	@mkdir -p $(SP_RESULTS)/fault_$*
	@folder=$(SP_RESULTS)/fault_$*; fault=$(SP_FAULTS)/$*.patch; \
	first=$$(head -1 $$fault 2>/dev/null); \
	want=$$(echo "$$first" | sed -n 's/^Deliberate test fault: must fire \([a-z_]*\) in the [a-z]* run\.$$/\1/p'); \
	run=$$(echo "$$first" | sed -n -e 's/^Deliberate test fault: must fire [a-z_]* in the \([a-z]*\) run\.$$/\1/p' \
	  -e 's/^Deliberate test fault: must fail the \([a-z]*\) run\.$$/\1/p'); \
	if [ -z "$$run" ]; then verdict="FAIL fault $*: $$fault missing or its first line names no run"; \
	elif [ -n "$$want" ] && [ "$$want" != "$*" ]; then verdict="FAIL fault $*: $$fault names $$want, not $*"; \
	elif [ -z "$$want" ] && echo " $(SP_ASSERTIONS) " | grep -q " $* "; then verdict="FAIL fault $*: $$fault must fire $*"; \
	elif ! cp -r $(SRC_SP) $$folder/src || ! patch -d $$folder/src -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$fault > $$folder/patch.log 2>&1; \
	  then verdict="FAIL fault $*: $$fault does not apply"; \
	else \
	  $(call sp_bench_list,$$folder/src,$$run,$$folder/files.f); \
	  timeout $(SP_TIMEOUT) bash -c "$(call simulate,$$folder/files.f,trg_tb,$$folder/sim.log)" > /dev/null; status=$$?; \
	  fired=$$(grep -oE "$(call sp_assertion_path,$(SP_ANY_ASSERTION))" $$folder/sim.log | sed 's/.*\.//' | sort -u | paste -sd ' '); \
	  own=$$(grep -cE "$(call sp_assertion_path,$*)" $$folder/sim.log 2>/dev/null); own=$${own:-0}; \
	  check=$$(grep -m1 "^check failed" $$folder/sim.log | cut -c1-160); \
	  last=$$(tail -1 $$folder/sim.log); \
	  if ! grep -q "^+test=$$run$$" $$folder/files.f; then verdict="FAIL fault $*: no $$run run in $(SP_DESIGN)"; \
	  elif [ $$status -eq 124 ]; then verdict="FAIL fault $*: the $$run run timed out after $(SP_TIMEOUT) s"; \
	  elif [ "$${last#BENCH }" = "$$last" ]; then verdict="FAIL fault $*: the $$run run stopped before the bench's end (exit $$status)"; \
	  elif [ -n "$$want" ] && [ $$own -eq 0 ]; then verdict="FAIL fault $*: the $$run run failed without $* (fired: $${fired:-none})"; \
	  elif [ -z "$$want" ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$fired" ]; then verdict="FAIL fault $*: the $$run run passed (exit $$status)"; \
	  else verdict="PASS fault $*: $$last in the $$run run (fired: $${fired:-none}; first: $${check:-none})"; fi; \
	fi; \
	echo "$$verdict" > $$folder/verdict

# Verdicts, one line a case; a case without a verdict fails.
check-sp-assertions: $(SP_CLEAN) $(SP_FAULT)
	@status=0; \
	[ -n "$(SP_RUNS)" ] || { echo "FAIL no bench runs read from $(SP_DESIGN)"; status=1; }; \
	for case in $(SP_CLEAN:sp-clean-%=clean_%) $(SP_FAULT:sp-fault-%=fault_%); do \
	  if [ -s $(SP_RESULTS)/$$case/verdict ]; then cat $(SP_RESULTS)/$$case/verdict; \
	  else echo "FAIL $$case: no verdict"; status=1; fi; \
	  grep -q "^PASS" $(SP_RESULTS)/$$case/verdict 2>/dev/null || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Recording for the partition bench's second workload case
# ----------------------------------------------------------------------------

# u_part0's inputs in the derivative's workload run, gaps of the frame
# store writes included, for model/make_part_cases.py --record-sp
SP_RECORD := $(SP_CHECKS)/part_record/workload_sp.txt

sp_record_list = { printf '%s\n' -DFUNCTIONAL $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v $(SP_SRAM_MODELS); \
  jq -r '.files[], .bench.files[], (.bench.plusargs[] | select(split(" ")[0] == "+test=workload") | split(" ")[])' \
    $(SP_DESIGN); printf '%s\n' model/record_part_inputs.sv +record=$(2); } > $(1)

$(SP_RECORD): THREADS := 1
$(SP_RECORD): $(SRC_SP)/applied model/record_part_inputs.sv $(SP_DESIGN)
	@mkdir -p $(@D)
	$(call sp_record_list,$(@D)/record.f,$@.tmp)
	$(call simulate,$(@D)/record.f,record_part_inputs,$(@D)/record.log)
	@tail -1 $(@D)/record.log | grep -qx "BENCH PASS" || { echo "the derivative's workload run failed"; exit 1; }
	mv $@.tmp $@

# The partition bench's case files are written and compared with both
# recordings.
check-part-cases part-cases: $(SP_RECORD)
