# ============================================================================
# views.mk : hand-off views of the block and its partition
# ============================================================================

VIEWS        := $(BUILD)/views$(if $(GRADE),_$(if $(filter _lp,$(GRADE)),2.3,$(if $(filter _folded,$(GRADE)),3.0,$(if $(filter _sp,$(GRADE)),3.3,$(if $(filter _bist,$(GRADE)),3.2,2.2)))))
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_LEVELS  := trg_top trg_part

# Folder of each module's level in the grade
view_folder_trg_top  := $(TOP_LEVEL)
view_folder_trg_part := $(PART_LEVEL)

# Sign-off's extraction of each corner
rc_slow := slow_1p08V_125C
rc_typ  := typ_1p20V_25C
rc_fast := fast_1p32V_m40C

# Flat sessions on the routed levels, whatever stage the checks take
VIEW_FLAT := FLAT_TOP_STAGE=6_final FLAT_PART_STAGE=6_final FLAT_ESTIMATES=$(CHECKS)/parasitics $(FLAT_LEVELS)

# $(call view_session,level,view,out,log,settings); the level's routed database
view_session = mkdir -p $(VIEWS)/logs && LEVEL_SETUP=flow/$(1)/setup.tcl VIEW=$(2) VIEW_OUT=$(3) $(5) \
  $(call layout,flow/common/views.tcl,$(VIEWS)/logs/$(4).log)

# ----------------------------------------------------------------------------
# Layout and abstract of the block
# ----------------------------------------------------------------------------

$(VIEWS)/trg_top.gds: $(TOP)/trg_top.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/trg_top.lef $(VIEWS)/trg_top.pins.rpt &: $(TOP)/6_final.odb flow/common/views.tcl
	$(call view_session,trg_top,lef,$(VIEWS)/trg_top.lef,lef,VIEW_PINS=$(VIEWS)/trg_top.pins.rpt)

# ----------------------------------------------------------------------------
# Netlists and parasitics of both levels
# ----------------------------------------------------------------------------

$(VIEWS)/trg_top.v: $(TOP)/6_final.odb flow/common/views.tcl
	$(call view_session,trg_top,netlist,$@,netlist_trg_top)

$(VIEWS)/trg_part.v: $(PART)/6_final.odb flow/common/views.tcl
	$(call view_session,trg_part,netlist,$@,netlist_trg_part)

# Sign-off's extraction where it was made from the current layout, else
# the flow's own, which is at nominal RC for every corner.
define spef_rule
$(VIEWS)/$(1)_$(2).spef: $(BUILD)/$(view_folder_$(1))/6_final.odb $(wildcard $(BUILD)/signoff/$(view_folder_$(1))/parasitics/$(rc_$(2)).spef)
	mkdir -p $(VIEWS)
	signoff=$(BUILD)/signoff/$(view_folder_$(1))/parasitics/$(rc_$(2)).spef; \
	if [ -f $$$$signoff ] && ! [ $(BUILD)/$(view_folder_$(1))/6_final.def -nt $$$$signoff ]; \
	  then cp $$$$signoff $$@; echo "$$@: sign-off extraction at $(rc_$(2))"; \
	  else cp $(BUILD)/$(view_folder_$(1))/6_final.spef $$@; echo "$$@: flow extraction at nominal RC"; fi
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call spef_rule,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# Liberty of the block, one corner a session
# ----------------------------------------------------------------------------

# The clock port's driving cell would be counted into every arc.
$(VIEWS)/trg_top.view.sdc: $(TOP_SDC)
	mkdir -p $(VIEWS)
	grep -v set_driving_cell $< > $@

$(VIEWS)/trg_top_%.lib: $(TOP)/6_final.odb $(VIEWS)/trg_top_%.spef $(VIEWS)/trg_top.view.sdc \
                        $(PART)/views/trg_part_%.lib flow/common/views.tcl
	$(call view_session,trg_top,liberty,$@,liberty_$*,VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/trg_top.view.sdc VIEW_SPEF=$(VIEWS)/trg_top_$*.spef)

# ----------------------------------------------------------------------------
# Constraints of the block by mode
# ----------------------------------------------------------------------------

# Each mode is timed at slow and at fast, first with the level's committed
# constraints, then with the hand-off file, which must time every port
# that the committed ones time.
define sdc_rule
$(VIEWS)/sdc/$(1).$(2).signoff.tsv: $(TOP)/6_final.odb $(VIEWS)/trg_top_$(2).spef $(TOP_CONSTRAINTS).$(1).sdc flow/common/views.tcl
	mkdir -p $(VIEWS)/sdc
	$$(call view_session,trg_top,ports,$$@,ports_$(1)_$(2),VIEW_CORNER=$(2) VIEW_SDC=$(TOP_CONSTRAINTS).$(1).sdc VIEW_SPEF=$(VIEWS)/trg_top_$(2).spef)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(eval $(call sdc_rule,$(mode),$(corner)))))

$(VIEWS)/trg_top.%.sdc: $(TOP_CONSTRAINTS).%.sdc $(VIEWS)/sdc/%.slow.signoff.tsv $(VIEWS)/sdc/%.fast.signoff.tsv scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl write $* $< $(VIEWS)/sdc/$*.slow.signoff.tsv $(VIEWS)/sdc/$*.fast.signoff.tsv $@
	for corner in slow fast; do \
	  $(call view_session,trg_top,ports,$(VIEWS)/sdc/$*.$$corner.handoff.tsv,handoff_$*_$$corner,VIEW_CORNER=$$corner VIEW_SDC=$@ VIEW_SPEF=$(VIEWS)/trg_top_$$corner.spef) \
	  && tclsh scripts/handoff_sdc.tcl compare $$corner $(VIEWS)/sdc/$*.$$corner.signoff.tsv $(VIEWS)/sdc/$*.$$corner.handoff.tsv \
	    > $(VIEWS)/sdc/$*.$$corner.compare.rpt; \
	  status=$$?; cat $(VIEWS)/sdc/$*.$$corner.compare.rpt; [ $$status = 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Partition views, budgets and the clock's tap report
# ----------------------------------------------------------------------------

$(VIEWS)/trg_part.lef: $(PART)/views/trg_part.lef
	mkdir -p $(VIEWS)
	cp $< $@

# The partition's Liberty of the hand-off is the one on sign-off's
# extraction.
$(VIEWS)/trg_part_%.lib: $(PART)/views/signoff/trg_part_%.lib
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/taps.rpt: $(TOP)/reports/taps.rpt
	mkdir -p $(VIEWS)
	cp $< $@

# One budget set for the four copies, with each copy's flat figures from
# the routed levels in both modes and at both corners
$(VIEWS)/trg_part.budgets.rpt: $(TOP)/6_final.odb $(PART)/6_final.odb scripts/flat_timing.tcl \
                               scripts/budget_table.py signoff/$(PART_LEVEL).toml
	mkdir -p $(VIEWS)/flat
	status=0; \
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	  $(VIEW_FLAT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(call layout,scripts/flat_timing.tcl,$(VIEWS)/flat/timing_$${mode}_$$corner.log) || status=1; \
	done; done; \
	$(PYTHON_EXE) scripts/budget_table.py $(VIEWS)/flat/timing_*.log > $@ || status=1; \
	cat $@; exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

VIEW_FILES := $(VIEWS)/trg_top.gds $(VIEWS)/trg_top.lef $(VIEWS)/trg_top.pins.rpt \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/trg_top_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/trg_top.$(mode).sdc) \
              $(VIEWS)/trg_part.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/trg_part_$(corner).lib) \
              $(foreach level,$(VIEW_LEVELS),$(VIEWS)/$(level).v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).spef)) \
              $(VIEWS)/trg_part.budgets.rpt $(VIEWS)/taps.rpt \
              $(foreach level,$(VIEW_LEVELS),$(VIEWS)/$(level).spares.txt)

# Spare lists for the next metal-only change
$(VIEWS)/trg_top.spares.txt: $(TOP)/reports/spares.txt
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/trg_part.spares.txt: $(PART)/reports/spares.txt
	mkdir -p $(VIEWS)
	cp $< $@

# The list of views, each with its size and, for the parasitics, the
# extraction that it comes from
$(VIEWS)/manifest.txt: $(VIEW_FILES)
	for file in $(notdir $^); do \
	  source=""; \
	  case $$file in *.spef) \
	    level=$${file%_*}; corner=$${file##*_}; corner=$${corner%.spef}; \
	    case $$corner in slow) rc=$(rc_slow);; typ) rc=$(rc_typ);; fast) rc=$(rc_fast);; esac; \
	    case $$level in trg_top) folder=$(TOP_LEVEL);; *) folder=$(PART_LEVEL);; esac; \
	    if cmp -s $(VIEWS)/$$file $(BUILD)/signoff/$$folder/parasitics/$$rc.spef; \
	      then source="sign-off extraction"; else source="flow extraction, nominal RC"; fi;; \
	  esac; \
	  printf '%-26s %12s  %s\n' $$file $$(stat -c %s $(VIEWS)/$$file) "$$source"; \
	done > $@
	cat $@

# The top is built against the partition's routed views, which must exist
# when make reads the top's rules, so the partition is built first.
.PHONY: views view-files
views: part-views
	$(MAKE) view-files

view-files: $(VIEWS)/manifest.txt

# ----------------------------------------------------------------------------
# Liberty check
# ----------------------------------------------------------------------------

# The block's Liberty must give every port the setup, hold and clock-to-
# output that flat timing of both routed levels gives it, at slow and fast,
# within 10 ps. The partitions stand in the Liberty's session as their own
# views, not as netlists with wires, which can move the tree by a few ps. The
# reset is asynchronous, and its bound leaves the clock latency out, which
# a Liberty arc cannot, so it is not compared.
LIBERTY_TOLERANCE := 0.010
liberty_check = $(PYTHON_EXE) scripts/liberty_check.py --liberty $(1) --flat $(2) --corner $(3) \
  --tolerance $(LIBERTY_TOLERANCE) --asynchronous rst_n > $(4) 2>&1

.PHONY: check-liberty check-liberty-bad
check-liberty:
	mkdir -p $(CHECKS)/liberty
	status=0; \
	for corner in slow fast; do \
	  $(VIEW_FLAT) FLAT_CORNER=$$corner CHECK_SDC=$(VIEWS)/trg_top.view.sdc CHECK_OUT=$(CHECKS)/liberty/flat_$$corner.tsv \
	    $(call layout,scripts/port_arcs.tcl,$(CHECKS)/liberty/flat_$$corner.log) \
	  && $(call liberty_check,$(VIEWS)/trg_top_$$corner.lib,$(CHECKS)/liberty/flat_$$corner.tsv,$$corner,$(CHECKS)/liberty/check_$$corner.log) \
	  || status=1; \
	  grep -v "^PASS" $(CHECKS)/liberty/check_$$corner.log; \
	done; \
	exit $$status

# A fast view that took the slow clock-to-output must be refused.
check-liberty-bad:
	mkdir -p $(CHECKS)/bad
	grep -v set_driving_cell $(TOP_SDC) > $(CHECKS)/bad/liberty.sdc
	$(VIEW_FLAT) FLAT_CORNER=fast CHECK_SDC=$(CHECKS)/bad/liberty.sdc CHECK_OUT=$(CHECKS)/bad/liberty_flat.tsv \
	  $(call layout,scripts/port_arcs.tcl,$(CHECKS)/bad/liberty_flat.log)
	if $(call liberty_check,tests/cases/liberty_check/bad_fast.lib,$(CHECKS)/bad/liberty_flat.tsv,fast,$(CHECKS)/bad/liberty.log); \
	  then echo "liberty_check passed a fast view with slow delays"; exit 1; fi
	grep "FAIL fast cand_valid" $(CHECKS)/bad/liberty.log
