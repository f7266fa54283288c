# HAND-OFF FILES
# What chip integration takes of each level: GDS, netlist, LEF, timing views
# at SS, TT and FF, parasitics per corner, SDC per mode and the pin order.
# Every file is made from the layout of this revision and copied only when
# the content of its source changes. Signatures, session logs and the files
# made for the hand-off alone stay in work/, beside the two levels' folders.
HANDOFF_DIR := $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK := $(HANDOFF_DIR)/work
PART_HANDOFF := $(HANDOFF_DIR)/pmu_part
TOP_HANDOFF := $(HANDOFF_DIR)/pmu_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_FILES :=

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# D1 changes the top alone: its partition's hand-off parasitics and timing
# views are D0's, which D0's hand-off must have made first.
HANDOFF_LEVELS := $(if $(filter d1,$(REVISION)),pmu_top,pmu_part pmu_top)
D0_HANDOFF_WORK := $(BUILD)/handoff/d0/work

.PHONY: handoff views-top handoff-sdc-check test-handoff-sdc-check clean-handoff

# FILES BESIDE THE FINAL DATABASES
# finish.tcl writes the netlist and DEF with the database, and views.tcl
# writes each corner's extraction with the partition's timing view.
$(PART_DIR)/final.v $(PART_DIR)/final.def: $(PART_FINAL) ;
$(TOP_DIR)/final.v $(TOP_DIR)/final.def: $(TOP_FINAL) ;
$(call part_spef,ss): $(PART_ROUTED_DIR)/pmu_part_SS.lib ;
$(call part_spef,tt): $(PART_ROUTED_DIR)/pmu_part_TT.lib ;
$(call part_spef,ff): $(PART_ROUTED_DIR)/pmu_part_FF.lib ;

# TOP VIEWS
# The top's layout view and the flow's timing views, each from a session of
# its own as for the partition. Each timing view reads the router's
# extraction of its own corner. The hand-off takes the layout view alone.
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_VIEW_LEF := $(TOP_VIEWS_DIR)/pmu_top.lef
TOP_VIEW_LIBS := $(foreach corner,SS TT FF,$(TOP_VIEWS_DIR)/pmu_top_$(corner).lib)
TOP_VIEWS_INPUTS := $(TOP_FINAL) $(TOP_SETUP) flow/pmu_top/views.tcl flow/common/views.tcl
# $(call top_view,VIEW,SPEF)
top_view = VIEW=$(1)$(if $(2), SPEF=$(2)) $(call layout,flow/pmu_top/views.tcl)

views-top: $(TOP_VIEW_LEF) $(TOP_VIEW_LIBS)

$(TOP_VIEW_LEF).sum: $(TOP_VIEWS_INPUTS) FORCE
	$(call signature,$(TOP_VIEWS_INPUTS),$(call top_view,lef))

$(TOP_VIEW_LEF): $(TOP_VIEW_LEF).sum
	$(call top_view,lef) 2>&1 | tee $(TOP_VIEWS_DIR)/lef.log

# $(call top_timing_view,CORNER)
define top_timing_view
$(TOP_VIEWS_DIR)/pmu_top_$(call upper,$(1)).lib.sum: $(TOP_VIEWS_INPUTS) $(call top_spef,$(1)) FORCE
	$$(call signature,$(TOP_VIEWS_INPUTS) $(call top_spef,$(1)),$(call top_view,$(1),$(call top_spef,$(1))))

$(TOP_VIEWS_DIR)/pmu_top_$(call upper,$(1)).lib: $(TOP_VIEWS_DIR)/pmu_top_$(call upper,$(1)).lib.sum
	$(call top_view,$(1),$(call top_spef,$(1))) 2>&1 | tee $(TOP_VIEWS_DIR)/$(call upper,$(1)).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_timing_view,$(corner))))

# OPENROAD
# The hand-off parasitics, the reference registers and the SDC check run in
# OpenROAD, the extractor and timer of sign-off, since the router's
# extraction and timer were both seen to differ from sign-off's. The timing
# views are written by the router from OpenROAD's extraction (see below).
OPENROAD := openroad
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null | head -n 1)
# $(call openroad,SCRIPT)
openroad = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1)

# HAND-OFF PARASITICS
# The router's extraction gives about 9% more capacitance than sign-off's and
# sets no via resistance, so the hand-off takes an OpenROAD extraction of the
# final DEF with the kit's rules and via resistances, as sign-off extracts.
# The flow keeps its own. One file serves every corner, since the kit's rules
# hold a single model.
HANDOFF_SPEF_DIR := $(HANDOFF_WORK)/parasitics
# $(call handoff_extraction,LEVEL)
handoff_extraction = $(if $(filter $(1),$(HANDOFF_LEVELS)),$(HANDOFF_SPEF_DIR),$(D0_HANDOFF_WORK)/parasitics)/$(1).spef
extraction_layout.pmu_part := $(PART_DIR)/final.def
extraction_layout.pmu_top := $(TOP_DIR)/final.def $(PART_ROUTED_LEF)
extraction_env.pmu_part := DEF=$(PART_DIR)/final.def
extraction_env.pmu_top := DEF=$(TOP_DIR)/final.def BLOCK_LEF=$(PART_ROUTED_LEF)
extraction_inputs = $(extraction_layout.$(1)) scripts/extract_handoff_parasitics.tcl flow/common/setup.tcl \
    flow/common/kit.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl
extraction_run = $(extraction_env.$(1)) SPEF=$(call handoff_extraction,$(1)) \
    $(call openroad,scripts/extract_handoff_parasitics.tcl)

define extraction_rules
$(call handoff_extraction,$(1)).sum: $(call extraction_inputs,$(1)) FORCE
	$$(call signature,$(call extraction_inputs,$(1)),$(call extraction_run,$(1)) $(OPENROAD_VERSION))

$(call handoff_extraction,$(1)): $(call handoff_extraction,$(1)).sum
	$(call extraction_run,$(1)) 2>&1 | tee $(HANDOFF_SPEF_DIR)/$(1).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call extraction_rules,$(level))))

# HAND-OFF TIMING VIEWS
# The hand-off views are written from the hand-off parasitics, so that the
# views and the SPEF of a level rest on one extraction. Each corner has a
# session of its own, the flow's view session on the final database with the
# hand-off SPEF in place of the router's extraction, and the top reads the
# partition's hand-off view of its corner. The sessions run in the router,
# whose views give early and late arcs and checks against the clock slew,
# where OpenROAD's give late arcs and scalar checks alone. The flow's views
# are left as they are, since the top's layout and sign-off read the
# partition's.
HANDOFF_VIEWS_DIR := $(HANDOFF_WORK)/views
# $(call handoff_view,LEVEL,CORNER)
handoff_view = $(if $(filter $(1),$(HANDOFF_LEVELS)),$(HANDOFF_VIEWS_DIR),$(D0_HANDOFF_WORK)/views)/$(1)_$(call upper,$(2)).lib
view_database.pmu_part := $(PART_FINAL)
view_database.pmu_top := $(TOP_FINAL)
view_partition.pmu_top = $(call handoff_view,pmu_part,$(1))
view_inputs = $(view_database.$(1)) $(call handoff_extraction,$(1)) $(call view_partition.$(1),$(2)) \
    $(LEVEL_INPUTS) flow/common/views.tcl scripts/write_handoff_view.tcl
view_run = LEVEL=$(patsubst pmu_%,%,$(1)) CORNER=$(2) DB=$(view_database.$(1)) SPEF=$(call handoff_extraction,$(1)) \
    $(if $(call view_partition.$(1),$(2)),PART_VIEW=$(call view_partition.$(1),$(2))) LIBERTY=$(call handoff_view,$(1),$(2)) \
    $(call layout,scripts/write_handoff_view.tcl)

define view_rules
$(call handoff_view,$(1),$(2)).sum: $(call view_inputs,$(1),$(2)) FORCE
	$$(call signature,$(call view_inputs,$(1),$(2)),$(call view_run,$(1),$(2)))

$(call handoff_view,$(1),$(2)): $(call handoff_view,$(1),$(2)).sum
	$(call view_run,$(1),$(2)) 2>&1 | tee $(HANDOFF_VIEWS_DIR)/$(1)_$(call upper,$(2)).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call view_rules,$(level),$(corner)))))

# The hand-off views against the flow's, arc by arc at each corner. The
# figures are set down for the record, and a view that cannot be read or
# that holds other arcs stops the hand-off.
flow_view.pmu_part = $(PART_ROUTED_DIR)/pmu_part_$(call upper,$(1)).lib
flow_view.pmu_top = $(TOP_VIEWS_DIR)/pmu_top_$(call upper,$(1)).lib
view_differences = $(HANDOFF_VIEWS_DIR)/$(1).differences.txt
differences_inputs = scripts/compare_liberty_views.py \
    $(foreach corner,$(HANDOFF_CORNERS),$(call flow_view.$(1),$(corner)) $(call handoff_view,$(1),$(corner)))
differences_run = python3 scripts/compare_liberty_views.py --level $(1) \
    $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) $(call flow_view.$(1),$(corner)) $(call handoff_view,$(1),$(corner))) \
    --report $(call view_differences,$(1))

define differences_rules
$(call view_differences,$(1)).sum: $(call differences_inputs,$(1)) FORCE
	$$(call signature,$(call differences_inputs,$(1)),$(call differences_run,$(1)))

$(call view_differences,$(1)): $(call view_differences,$(1)).sum
	$(call differences_run,$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call differences_rules,$(level))))
VIEW_DIFFERENCES := $(foreach level,$(HANDOFF_LEVELS),$(call view_differences,$(level)))

# COPIES
# $(call handoff_copy,LEVEL,FILE,SOURCE)
define handoff_copy
$(HANDOFF_WORK)/$(1)/$(2).sum: $(3) FORCE
	$$(call signature,$(3),cp)

$(HANDOFF_DIR)/$(1)/$(2): $(HANDOFF_WORK)/$(1)/$(2).sum
	@mkdir -p $$(@D)
	cp $(3) $$@

HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(2)
endef

$(eval $(call handoff_copy,pmu_part,pmu_part.gds,$(PART_GDS)))
$(eval $(call handoff_copy,pmu_part,pmu_part.v,$(PART_DIR)/final.v))
$(eval $(call handoff_copy,pmu_part,pmu_part.lef,$(PART_ROUTED_LEF)))
$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,pmu_part,pmu_part_$(call upper,$(corner)).lib,$(call handoff_view,pmu_part,$(corner))))\
    $(eval $(call handoff_copy,pmu_part,pmu_part.$(corner).spef,$(call handoff_extraction,pmu_part))))

# The top's stream holds the partitions' own streams.
$(eval $(call handoff_copy,pmu_top,pmu_top.gds,$(TOP_GDS)))
$(eval $(call handoff_copy,pmu_top,pmu_top.v,$(TOP_DIR)/final.v))
$(eval $(call handoff_copy,pmu_top,pmu_top.lef,$(TOP_VIEW_LEF)))
$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,pmu_top,pmu_top_$(call upper,$(corner)).lib,$(call handoff_view,pmu_top,$(corner))))\
    $(eval $(call handoff_copy,pmu_top,pmu_top.$(corner).spef,$(call handoff_extraction,pmu_top))))

# D0 also hands over each level's spare list, for a later metal-only change,
# and D1 the top's list after its change with the spares that it used.
$(PART_DIR)/spares.tsv: $(PART_FINAL) ;
$(TOP_DIR)/spares.tsv: $(TOP_FINAL) ;
ifneq ($(filter d0 d1,$(REVISION)),)
$(eval $(call handoff_copy,pmu_part,pmu_part.spares.tsv,$(PART_DIR)/spares.tsv))
$(eval $(call handoff_copy,pmu_top,pmu_top.spares.tsv,$(TOP_DIR)/spares.tsv))
endif
ifeq ($(REVISION),d1)
$(eval $(call handoff_copy,pmu_top,pmu_top.used_spares.tsv,$(TOP_DIR)/patch_cells.tsv))
endif

# PIN ORDER
# $(call handoff_pins,LEVEL,DEF)
define handoff_pins
$(HANDOFF_WORK)/$(1)/$(1).pin_order.tsv.sum: $(2) scripts/pin_order.py FORCE
	$$(call signature,$(2) scripts/pin_order.py,python3 scripts/pin_order.py $(2))

$(HANDOFF_DIR)/$(1)/$(1).pin_order.tsv: $(HANDOFF_WORK)/$(1)/$(1).pin_order.tsv.sum
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $(2) --out $$@

HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1).pin_order.tsv
endef

$(eval $(call handoff_pins,pmu_part,$(PART_DIR)/final.def))
$(eval $(call handoff_pins,pmu_top,$(TOP_DIR)/final.def))

# REFERENCE REGISTERS
# The sign-off SDC places the port budgets at the register nearest the mean
# clock arrival, which the budget helper measures in the timing session.
# Each level, mode and corner gets a session of its own, as in sign-off, on
# the hand-off netlist and parasitics. The top reads the partition views that
# its sign-off read, the flow's, so that the helper measures what sign-off
# measured. The sessions run in OpenROAD because the helper picks its
# register by another rule in the router. A clock gate that scan_en holds
# open is opened before the helper measures (see handoff_levels.tcl), so that
# the helper sees the registers behind it as sign-off does and picks
# sign-off's register.
REFERENCES_DIR := $(HANDOFF_WORK)/references
HANDOFF_LEVEL_INPUTS := $(LEVEL_INPUTS) scripts/handoff_levels.tcl
# $(call handoff_env,CORNER,CORNER IN CAPITALS)
handoff_env = TOP_NETLIST=$(TOP_HANDOFF)/pmu_top.v TOP_SPEF=$(TOP_HANDOFF)/pmu_top.$(1).spef \
    PART_NETLIST=$(PART_HANDOFF)/pmu_part.v PART_SPEF=$(PART_HANDOFF)/pmu_part.$(1).spef \
    PART_LEF=$(PART_ROUTED_LEF) PART_VIEW=$(PART_ROUTED_DIR)/pmu_part_$(2).lib
handoff_level_files.pmu_part = $(PART_HANDOFF)/pmu_part.v $(PART_HANDOFF)/pmu_part.$(1).spef
handoff_level_files.pmu_top = $(TOP_HANDOFF)/pmu_top.v $(TOP_HANDOFF)/pmu_top.$(1).spef \
    $(PART_ROUTED_LEF) $(PART_ROUTED_DIR)/pmu_part_$(call upper,$(1)).lib
# $(call references_file,LEVEL,MODE,CORNER)
references_file = $(REFERENCES_DIR)/$(1).$(2).$(3).tsv
# $(call references_inputs,LEVEL,CORNER)
references_inputs = $(call handoff_level_files.$(1),$(2)) $(HANDOFF_LEVEL_INPUTS) scripts/sdc_references.tcl
# $(call references_run,LEVEL,MODE,CORNER)
references_run = $(call handoff_env,$(3),$(call upper,$(3))) LEVEL=$(patsubst pmu_%,%,$(1)) MODE=$(2) \
    CORNER=$(3) OUTPUT=$(call references_file,$(1),$(2),$(3)) $(call openroad,scripts/sdc_references.tcl)

define references_rules
$(call references_file,$(1),$(2),$(3)).sum: $(call references_inputs,$(1),$(3)) FORCE
	$$(call signature,$(call references_inputs,$(1),$(3)),$(call references_run,$(1),$(2),$(3)) $(OPENROAD_VERSION))

$(call references_file,$(1),$(2),$(3)): $(call references_file,$(1),$(2),$(3)).sum
	$(call references_run,$(1),$(2),$(3)) 2>&1 | tee $(REFERENCES_DIR)/$(1).$(2).$(3).log
endef
$(foreach level,pmu_part pmu_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call references_rules,$(level),$(mode),$(corner))))))

# HAND-OFF SDC
# The sign-off SDC of each level and mode (level_sdc of flow/checks.mk) with
# the helper's source line dropped and each reference written out: one pin
# where every corner picks the same register, else a pin for each corner,
# chosen by the variable corner. Where the references opened a clock gate,
# the SDC sets its test enable to 0 itself, so that a plain session times the
# registers behind it.
# $(call handoff_sdc,LEVEL,MODE)
handoff_sdc = $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc
handoff_sdc_inputs = $(level_sdc.$(1).$(2)) scripts/write_handoff_sdc.py \
    $(foreach corner,$(HANDOFF_CORNERS),$(call references_file,$(1),$(2),$(corner)))
handoff_sdc_run = python3 scripts/write_handoff_sdc.py --sdc $(level_sdc.$(1).$(2)) --revision $(REVISION) \
    $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(call references_file,$(1),$(2),$(corner))) \
    --out $(call handoff_sdc,$(1),$(2))

define handoff_sdc_rules
$(HANDOFF_WORK)/$(1)/$(1).$(2).sdc.sum: $(call handoff_sdc_inputs,$(1),$(2)) FORCE
	$$(call signature,$(call handoff_sdc_inputs,$(1),$(2)),$(call handoff_sdc_run,$(1),$(2)))

$(call handoff_sdc,$(1),$(2)): $(HANDOFF_WORK)/$(1)/$(1).$(2).sdc.sum
	@mkdir -p $$(@D)
	$(call handoff_sdc_run,$(1),$(2))

HANDOFF_FILES += $(call handoff_sdc,$(1),$(2))
endef
$(foreach level,pmu_part pmu_top,$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_sdc_rules,$(level),$(mode)))))

handoff: $(HANDOFF_FILES) $(VIEW_DIFFERENCES)
	@echo "hand-off of $(REVISION) in $(HANDOFF_DIR): $(words $(HANDOFF_FILES)) files"
	@cat $(VIEW_DIFFERENCES)

# SDC CHECK
# Each hand-off SDC is read as it stands in a fresh OpenROAD session with the
# hand-off netlist and parasitics, and at the top the partition views of its
# sign-off. Its worst setup slack at SS and hold slack at FF in each mode
# must come within 2 ps of the last sign-off run of the same layout, whose
# report and timing report give the figures, and every register clock pin
# must get a rising clock edge. The sign-off SDC is timed the same way beside
# it, with the clock gates that it holds open opened, to show how much of a
# difference lies in the SDC.
SDC_CHECK_DIR := $(HANDOFF_WORK)/sdc_check
SDC_CHECK_LIMIT := 2
SDC_CHECK_RUNS := $(foreach level,pmu_part pmu_top,$(foreach mode,$(HANDOFF_MODES),$(level):$(mode):ss $(level):$(mode):ff))
SDC_CHECK_ROWS := func:setup:ss func:hold:ff shift:setup:ss shift:hold:ff
HANDOFF_SIGNOFF_DIR := $(BUILD)/signoff
signed_run.pmu_part := $(HANDOFF_SIGNOFF_DIR)/$(notdir $(PART_DIR))
signed_run.pmu_top := $(HANDOFF_SIGNOFF_DIR)/$(notdir $(TOP_DIR))
signed_layout.pmu_part := $(PART_DIR)/final.def $(PART_GDS)
signed_layout.pmu_top := $(TOP_DIR)/final.def $(TOP_GDS) $(PART_ROUTED_LEF) $(PART_ROUTED_LIBS)

# $(call slack_run,LEVEL,MODE,CORNER,CORNER IN CAPITALS,SDC,REPORT), where LEVEL is part or top
slack_run = $(call handoff_env,$(3),$(4)) LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(5) REPORT=$(6) \
    $(call openroad,scripts/handoff_slack.tcl)
# $(call compare_slack,LEVEL,RESULTS,ROWS,REPORT)
compare_slack = python3 scripts/compare_handoff_slack.py --level $(1) \
    --signoff $(signed_run.$(1)) --layout $(signed_layout.$(1)) \
    --parasitics $(HANDOFF_DIR)/$(1)/$(1).ss.spef --results $(2) --rows $(3) \
    --limit $(SDC_CHECK_LIMIT) --report $(4)
SDC_CHECK_INPUTS := $(HANDOFF_FILES) $(HANDOFF_LEVEL_INPUTS) scripts/handoff_slack.tcl \
    scripts/compare_handoff_slack.py $(signed_layout.pmu_part) $(signed_layout.pmu_top)

# Inside the loop below: both SDC side by side
check_result = $(SDC_CHECK_DIR)/$$name
check_session = $(call session,$(call slack_run,$${level#pmu_},$$mode,$$corner,$${corner^^},$(1),$(check_result)$(2).tsv),$(check_result)$(2).log,$(SDC_CHECK_DIR)/sessions.txt)

handoff-sdc-check: $(SDC_CHECK_INPUTS)
	@mkdir -p $(SDC_CHECK_DIR)
	@rm -f $(SDC_CHECK_DIR)/*
	@for run in $(SDC_CHECK_RUNS); do \
	    IFS=: read -r level mode corner <<< "$$run"; name=$$level.$$mode.$$corner; \
	    { $(call check_session,$(HANDOFF_DIR)/$$level/$$level.$$mode.sdc,); } & \
	    { $(call check_session,signoff,.signoff); } & wait; \
	done
	@status=0; \
	$(call compare_slack,pmu_part,$(SDC_CHECK_DIR),$(SDC_CHECK_ROWS),$(SDC_CHECK_DIR)/pmu_part.txt) || status=1; \
	echo; \
	$(call compare_slack,pmu_top,$(SDC_CHECK_DIR),$(SDC_CHECK_ROWS),$(SDC_CHECK_DIR)/pmu_top.txt) || status=1; \
	echo; \
	sort $(SDC_CHECK_DIR)/sessions.txt; \
	if grep -q '^FAIL' $(SDC_CHECK_DIR)/sessions.txt; then status=1; fi; \
	exit $$status

# BAD INPUTS
# The check must fail on a hand-off SDC of the top whose clk reference is
# swapped for another register's, and on one without its port budgets. Both
# are judged on hold at FF in func mode, where the worst path starts at a
# budgeted input, and the good SDC must pass there. On setup at SS in shift
# mode, it must fail on the partition's shift SDC without its setup
# uncertainty, and on one without the line that sets the clock gate's test
# enable to 0, because the registers behind the gate lose their clock, while
# the good shift SDC must pass.
HANDOFF_CASES := $(BUILD)/handoff_cases/$(REVISION)
# A clk register of the A0 top that is clocked 4 ps ahead of the mean at FF
CASE_REFERENCE := u_classifier.event_code[37]$$_SDFF_PP0_/CLK
SLACK_FAILURE := [-+][0-9.]* ps from sign-off
CLOCK_FAILURE := [0-9]* of [0-9]* register clock pins get no rising clock edge

# $(call handoff_case,NAME,EXPECTED,LEVEL,MODE,CHECK,CORNER,FAILURE), where LEVEL is part or top
case_result = $(HANDOFF_CASES)/$(1)/pmu_$(3).$(4).$(6)
case_failure = FAIL  pmu_$(3) $(4) $(5) $(call upper,$(6)): $(7)
handoff_case = mkdir -p $(HANDOFF_CASES)/$(1); \
    cp $(HANDOFF_CASES)/signoff/pmu_$(3).$(4).$(6).signoff.tsv $(HANDOFF_CASES)/$(1)/; \
    { $(call slack_run,$(3),$(4),$(6),$(call upper,$(6)),$(HANDOFF_CASES)/$(1).sdc,$(case_result).tsv); } \
        > $(HANDOFF_CASES)/$(1).session.log 2>&1 || true; \
    if $(call compare_slack,pmu_$(3),$(HANDOFF_CASES)/$(1),$(4):$(5):$(6),$(HANDOFF_CASES)/$(1).txt) \
        > $(HANDOFF_CASES)/$(1).log 2>&1; then outcome=pass; else outcome=fail; fi; \
    if [ $$outcome = pass ] && [ $(2) = pass ]; then \
        echo "ok    $(1): passes" | tee -a $(HANDOFF_CASES)/outcomes.txt; \
    elif [ $$outcome = fail ] && [ $(2) = fail ] && grep -q '$(case_failure)' $(HANDOFF_CASES)/$(1).log; then \
        echo "ok    $(1): fails with '$$(grep '^FAIL' $(HANDOFF_CASES)/$(1).log)'" | tee -a $(HANDOFF_CASES)/outcomes.txt; \
    else \
        echo "WRONG $(1): $$outcome, expected $(2)" | tee -a $(HANDOFF_CASES)/outcomes.txt; \
        tail -n 5 $(HANDOFF_CASES)/$(1).log; \
    fi
# $(call case_signoff,LEVEL,MODE,CORNER)
case_signoff = $(call slack_run,$(1),$(2),$(3),$(call upper,$(3)),signoff,$(HANDOFF_CASES)/signoff/pmu_$(1).$(2).$(3).signoff.tsv) \
    > $(HANDOFF_CASES)/signoff/pmu_$(1).$(2).$(3).log 2>&1

CASE_INPUTS := $(call handoff_sdc,pmu_top,func) $(call handoff_sdc,pmu_part,shift) \
    $(TOP_HANDOFF)/pmu_top.v $(TOP_HANDOFF)/pmu_top.ff.spef $(PART_HANDOFF)/pmu_part.v \
    $(PART_HANDOFF)/pmu_part.ss.spef $(PART_ROUTED_LEF) $(PART_ROUTED_DIR)/pmu_part_FF.lib \
    $(HANDOFF_LEVEL_INPUTS) scripts/handoff_slack.tcl scripts/compare_handoff_slack.py \
    tests/cases/handoff_sdc_cases.py $(signed_layout.pmu_top) $(signed_layout.pmu_part)

test-handoff-sdc-check: $(CASE_INPUTS)
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)/signoff
	python3 tests/cases/handoff_sdc_cases.py --sdc $(call handoff_sdc,pmu_top,func) --clock clk \
	    --pin '$(CASE_REFERENCE)' --shift-sdc $(call handoff_sdc,pmu_part,shift) --out $(HANDOFF_CASES)
	{ $(call case_signoff,top,func,ff); } & top=$$!; \
	$(call case_signoff,part,shift,ss); \
	wait $$top
	@$(call handoff_case,good,pass,top,func,hold,ff,$(SLACK_FAILURE))
	@$(call handoff_case,reference_swapped,fail,top,func,hold,ff,$(SLACK_FAILURE))
	@$(call handoff_case,budgets_dropped,fail,top,func,hold,ff,$(SLACK_FAILURE))
	@$(call handoff_case,shift_good,pass,part,shift,setup,ss,$(SLACK_FAILURE))
	@$(call handoff_case,shift_uncertainty_dropped,fail,part,shift,setup,ss,$(SLACK_FAILURE))
	@$(call handoff_case,shift_gate_held,fail,part,shift,setup,ss,$(CLOCK_FAILURE))
	@! grep -q '^WRONG' $(HANDOFF_CASES)/outcomes.txt

# CLEAN
clean: clean-handoff

clean-handoff:
	rm -rf $(HANDOFF_DIR) $(TOP_VIEWS_DIR) $(HANDOFF_CASES)
