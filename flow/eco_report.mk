# ECO REPORT
# The ECO's layout against the B0 top it was made from, each timed at SS and
# FF with its own extraction, then compared cell by cell, net by net and
# endpoint by endpoint. Meant for REVISION=b1. The ECO_ folders below may be
# set on the command line to compare other layouts.
ECO_REPORT_DIR := $(TOP_DIR)/eco_report
ECO_TABLE_DIR := $(ECO_REPORT_DIR)/tables
ECO_CASES := $(ECO_REPORT_DIR)/cases
ECO_OUTCOMES := $(ECO_REPORT_DIR)/outcomes.txt
ECO_CORNERS := ss ff

ECO_DIR_before := $(BUILD)/pmu_top_b0
ECO_SPEF_DIR_before := $(BUILD)/checks_b0/parasitics
ECO_DIR_after := $(TOP_DIR)
ECO_SPEF_DIR_after := $(PARASITICS_DIR)

eco_db = $(ECO_DIR_$(1))/final.odb
eco_def = $(ECO_DIR_$(1))/final.def
eco_spef = $(ECO_SPEF_DIR_$(1))/pmu_top.$(2).spef
eco_tsv = $(ECO_TABLE_DIR)/$(1).$(2).tsv

# D1 is compared with the routed D0 top that it was made from.
ifeq ($(REVISION),d1)
ECO_DIR_before := $(BUILD)/pmu_top_d0
ECO_SPEF_DIR_before := $(BUILD)/checks_d0/parasitics
endif

.PHONY: eco-tables eco-report test-eco-report eco-picture clean-eco-report

# TABLES
# $(call eco_table,SIDE,CORNER,FURTHER SETTINGS)
eco_table = CORNER=$(2) DB=$(call eco_db,$(1)) SPEF=$(call eco_spef,$(1),$(2)) \
    TABLE=$(call eco_tsv,$(1),$(2)) PATHS=$(ECO_TABLE_DIR)/$(1).$(2).paths.rpt $(3) \
    $(call layout,scripts/eco_report.tcl)
ECO_TABLE_INPUTS := scripts/eco_report.tcl scripts/levels.tcl flow/pmu_top/setup.tcl $(COMMON_TCL) \
    constraints/pmu_top.func.sdc /opt/signoff/sdc.tcl \
    $(foreach corner,SS FF,$(FLAT_PART_VIEWS)/pmu_part_$(corner).lib) $(FLAT_PART_VIEWS)/pmu_part.lef \
    $(foreach side,before after,$(call eco_db,$(side)) \
        $(foreach corner,$(ECO_CORNERS),$(call eco_spef,$(side),$(corner))))

eco-tables: $(ECO_TABLE_INPUTS)
	@mkdir -p $(ECO_TABLE_DIR)
	@rm -f $(ECO_OUTCOMES) $(ECO_TABLE_DIR)/*
	@$(foreach side,before after,$(foreach corner,$(ECO_CORNERS),\
	    $(call session,$(call eco_table,$(side),$(corner)),$(ECO_TABLE_DIR)/$(side).$(corner).log,$(ECO_OUTCOMES));))
	@cat $(ECO_OUTCOMES)
	@! grep -q '^FAIL' $(ECO_OUTCOMES)

# BAD INPUTS
eco_case = python3 tests/cases/eco_report_cases.py $(1) --input $(2) $(if $(3),--name '$(3)') --out $(ECO_CASES)/$(4)
# The cases use expect_failure of flow/checks.mk with their own folder.
eco_expect_failure = $(call expect_failure,$(1),$(2),$(3),$(ECO_CASES))

ifneq ($(REVISION),d1)
# COMPARE
# $(call eco_compare,AFTER SS TABLE,AFTER FF TABLE,AFTER DEF,OUTPUT DIR)
eco_compare = python3 scripts/eco_report.py \
    --before-ss $(call eco_tsv,before,ss) --before-ff $(call eco_tsv,before,ff) \
    --after-ss $(1) --after-ff $(2) --before-def $(call eco_def,before) --after-def $(3) --out $(4)
ECO_COMPARE := $(call eco_compare,$(call eco_tsv,after,ss),$(call eco_tsv,after,ff),$(call eco_def,after),\
    $(ECO_REPORT_DIR))

eco-report: eco-tables scripts/eco_report.py $(call eco_def,before) $(call eco_def,after)
	@rm -f $(ECO_REPORT_DIR)/report.txt $(ECO_REPORT_DIR)/*.tsv
	@$(call session,$(ECO_COMPARE),$(ECO_REPORT_DIR)/compare.log,$(ECO_OUTCOMES))
	@echo; cat $(ECO_OUTCOMES)
	@! grep -q '^FAIL' $(ECO_OUTCOMES)

# BAD INPUTS
# Each case must fail, and for its own reason: a cell of B0 moved one site,
# an endpoint left out of both tables, a register's clock delayed past its
# slack, a hold miss at FF, a line that is no table row, and the partition's
# SPEF read for the top.
ECO_MOVED_CELL := u_access.read_data[15]$$_SDFFE_PP0P_
ECO_DROPPED_ENDPOINT := irq[0]
ECO_SHIFTED_REGISTER := u_access.read_data[15]$$_SDFFE_PP0P_
eco_case_compare = $(call eco_compare,$(or $(2),$(call eco_tsv,after,ss)),$(or $(3),$(call eco_tsv,after,ff)),\
    $(or $(4),$(call eco_def,after)),$(ECO_CASES)/$(1))


test-eco-report: eco-tables scripts/eco_report.py tests/cases/eco_report_cases.py \
    $(call eco_def,before) $(call eco_def,after)
	@rm -rf $(ECO_CASES)
	@mkdir -p $(ECO_CASES)
	$(call eco_case,move-cell,$(call eco_def,after),$(ECO_MOVED_CELL),moved.def)
	$(call eco_case,drop-endpoint,$(call eco_tsv,after,ss),$(ECO_DROPPED_ENDPOINT),dropped.ss.tsv)
	$(call eco_case,drop-endpoint,$(call eco_tsv,after,ff),$(ECO_DROPPED_ENDPOINT),dropped.ff.tsv)
	$(call eco_case,shift-register,$(call eco_tsv,after,ss),$(ECO_SHIFTED_REGISTER),shifted.ss.tsv)
	$(call eco_case,fail-hold,$(call eco_tsv,after,ff),,hold_miss.ff.tsv)
	$(call eco_case,garble,$(call eco_tsv,after,ss),,garbled.ss.tsv)
	@$(call eco_expect_failure,moved_cell,cells moved,$(call eco_case_compare,moved_cell,,,$(ECO_CASES)/moved.def))
	@$(call eco_expect_failure,dropped_endpoint,endpoints gone,\
	    $(call eco_case_compare,dropped_endpoint,$(ECO_CASES)/dropped.ss.tsv,$(ECO_CASES)/dropped.ff.tsv))
	@$(call eco_expect_failure,shifted_register,ECO-1,\
	    $(call eco_case_compare,shifted_register,$(ECO_CASES)/shifted.ss.tsv))
	@$(call eco_expect_failure,hold_miss,hold at FF misses,\
	    $(call eco_case_compare,hold_miss,,$(ECO_CASES)/hold_miss.ff.tsv))
	@$(call eco_expect_failure,garbled_table,unparsed line,\
	    $(call eco_case_compare,garbled_table,$(ECO_CASES)/garbled.ss.tsv))
	@$(call eco_expect_failure,wrong_spef,parasitics missing,$(call eco_table,after,ss,\
	    SPEF=$(FLAT_PART_VIEWS)/pmu_part.ss.spef TABLE=$(ECO_CASES)/wrong_spef.tsv PATHS=$(ECO_CASES)/wrong_spef.rpt))
	@! grep -q '^WRONG' $(ECO_CASES)/outcomes.txt
endif

# D1 REPORT
# The patch cells, changed nets, masks and taps of the D1 stage, and every
# endpoint against D0, with the endpoints behind a changed net apart. A cell
# changed, a net rerouted without a change of its pins, an endpoint gone, or
# a new setup or hold failure fails it; the shift targets are reported.
ifeq ($(REVISION),d1)
D1_BEHIND := $(ECO_REPORT_DIR)/behind.tsv
D1_SLACK := $(ECO_REPORT_DIR)/patch_slack.tsv
D1_MASKS := $(ECO_REPORT_DIR)/masks.txt
D1_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

$(D1_BEHIND): $(TOP_FINAL) eco/d1/behind.tcl $(TOP_SETUP) $(call eco_spef,after,ss) $(call eco_spef,after,ff)
	@mkdir -p $(@D)
	OUTPUT=$@ SLACK=$(D1_SLACK) SPEF_SS=$(call eco_spef,after,ss) SPEF_FF=$(call eco_spef,after,ff) \
	    $(call layout,eco/d1/behind.tcl) 2>&1 | tee $(ECO_REPORT_DIR)/behind.log

$(D1_SLACK): $(D1_BEHIND) ;

$(D1_MASKS): $(call eco_def,before) $(call eco_def,after) eco/d1/masks.py
	@mkdir -p $(@D)
	python3 eco/d1/masks.py --before $(call eco_def,before) --after $(call eco_def,after) \
	    --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef --layers "$(D1_LAYERS)" --out $@

# $(call d1_compare,AFTER SS TABLE,AFTER FF TABLE,AFTER DEF,OUTPUT DIR)
d1_compare = python3 eco/d1/report.py \
    --before-ss $(call eco_tsv,before,ss) --before-ff $(call eco_tsv,before,ff) \
    --after-ss $(1) --after-ff $(2) --before-def $(call eco_def,before) --after-def $(3) \
    --behind $(D1_BEHIND) --estimate $(TOP_DIR)/estimate.tsv --taps $(TOP_DIR)/taps.txt \
    --changed $(TOP_DIR)/changed_nets.txt --patch-cells $(TOP_DIR)/patch_cells.tsv --patch-slack $(D1_SLACK) \
    --masks $(D1_MASKS) --out $(4)
D1_COMPARE_INPUTS := eco/d1/report.py scripts/eco_report.py $(D1_BEHIND) $(D1_SLACK) $(D1_MASKS) $(call eco_def,before) \
    $(call eco_def,after)

eco-report: eco-tables $(D1_COMPARE_INPUTS)
	@rm -f $(ECO_REPORT_DIR)/report.txt $(ECO_REPORT_DIR)/endpoints.tsv
	@$(call session,$(call d1_compare,$(call eco_tsv,after,ss),$(call eco_tsv,after,ff),$(call eco_def,after),\
	    $(ECO_REPORT_DIR)),$(ECO_REPORT_DIR)/compare.log,$(ECO_OUTCOMES))
	@echo; cat $(ECO_OUTCOMES)
	@! grep -q '^FAIL' $(ECO_OUTCOMES)

# Each case must fail for its own reason: a cell of D0 moved one site, an
# endpoint left out of both tables, a hold miss at FF, and a line that is no
# table row.
D1_MOVED_CELL := u_access.read_data[15]$$_SDFFE_PP0P_
D1_DROPPED_ENDPOINT := irq[0]
d1_case_compare = $(call d1_compare,$(or $(2),$(call eco_tsv,after,ss)),$(or $(3),$(call eco_tsv,after,ff)),\
    $(or $(4),$(call eco_def,after)),$(ECO_CASES)/$(1))

test-eco-report: eco-tables $(D1_COMPARE_INPUTS) tests/cases/eco_report_cases.py
	@rm -rf $(ECO_CASES)
	@mkdir -p $(ECO_CASES)
	$(call eco_case,move-cell,$(call eco_def,after),$(D1_MOVED_CELL),moved.def)
	$(call eco_case,drop-endpoint,$(call eco_tsv,after,ss),$(D1_DROPPED_ENDPOINT),dropped.ss.tsv)
	$(call eco_case,drop-endpoint,$(call eco_tsv,after,ff),$(D1_DROPPED_ENDPOINT),dropped.ff.tsv)
	$(call eco_case,fail-hold,$(call eco_tsv,after,ff),,hold_miss.ff.tsv)
	$(call eco_case,garble,$(call eco_tsv,after,ss),,garbled.ss.tsv)
	@$(call eco_expect_failure,moved_cell,cells moved,$(call d1_case_compare,moved_cell,,,$(ECO_CASES)/moved.def))
	@$(call eco_expect_failure,dropped_endpoint,endpoints gone,\
	    $(call d1_case_compare,dropped_endpoint,$(ECO_CASES)/dropped.ss.tsv,$(ECO_CASES)/dropped.ff.tsv))
	@$(call eco_expect_failure,hold_miss,new hold failure at FF,\
	    $(call d1_case_compare,hold_miss,,$(ECO_CASES)/hold_miss.ff.tsv))
	@$(call eco_expect_failure,garbled_table,unparsed line,\
	    $(call d1_case_compare,garbled_table,$(ECO_CASES)/garbled.ss.tsv))
	@! grep -q '^WRONG' $(ECO_CASES)/outcomes.txt
endif

# PICTURE
# The window around the cells that the compare step found new, from the
# after layout's DEF. Highlighting needs the GUI, which runs offscreen.
# D1's shows the spares that its patch used.
ECO_PICTURE := doc/images/pmu_top_$(if $(filter d1,$(REVISION)),d1_spares,b1_eco).png
ECO_NEW_CELLS := $(ECO_REPORT_DIR)/$(if $(filter d1,$(REVISION)),used_cells.txt,new_cells.tsv)

eco-picture: $(call eco_def,after) scripts/eco_picture.tcl
	@test -s $(ECO_NEW_CELLS) || { echo "no new cells in $(ECO_NEW_CELLS); make eco-report writes them"; exit 1; }
	@mkdir -p $(dir $(ECO_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_STREAM_LEFS)" PICTURE_DEF=$(call eco_def,after) \
	    NEW_CELLS=$(ECO_NEW_CELLS) PICTURE_PNG=$(ECO_PICTURE) \
	    openroad -gui -no_init -no_splash -exit scripts/eco_picture.tcl 2>&1 | tee $(ECO_REPORT_DIR)/picture.log

# CLEAN
clean: clean-eco-report

clean-eco-report:
	rm -rf $(ECO_REPORT_DIR)
