# SPARE CELLS
# D0 leaves groups of spare cells in the base layers of both levels. The
# check reads each final DEF with the list of spares that the flow writes
# beside it, and the placed DEF for the utilization before the clock tree.
SPARE_CASES := $(CHECK_DIR)/spare_cases
SPARE_CHECK_INPUTS := scripts/check_spares.py scripts/check_floorplan.py \
    flow/pmu_part/spares.txt flow/pmu_top/spares.txt

.PHONY: check-spares test-check-spares clean-spares

ifeq ($(REVISION),d0)

# Both levels are checked whatever the first gives.
check-spares: $(PART_DIR)/final.def $(PART_PLACE) $(TOP_DIR)/final.def $(TOP_PLACE) $(SPARE_CHECK_INPUTS)
	status=0; \
	python3 scripts/check_spares.py --def $(PART_DIR)/final.def --spares flow/pmu_part/spares.txt \
	    --placed-def $(PART_DIR)/place.def $(call lef_words,$(KIT_LEFS)) \
	    --report $(CHECK_DIR)/spares_pmu_part.txt || status=1; \
	python3 scripts/check_spares.py --def $(TOP_DIR)/final.def --spares flow/pmu_top/spares.txt \
	    --placed-def $(TOP_DIR)/place.def $(call lef_words,$(KIT_LEFS) $(TOP_PART_LEF)) \
	    --report $(CHECK_DIR)/spares_pmu_top.txt || status=1; \
	exit $$status

# The check must pass on each final DEF and fail on each mutated copy, on
# the rule that the mutation breaks.
test-check-spares: $(PART_DIR)/final.def $(TOP_DIR)/final.def tests/cases/spare_cases.py $(SPARE_CHECK_INPUTS)
	status=0; \
	python3 tests/cases/spare_cases.py --def $(PART_DIR)/final.def --spares flow/pmu_part/spares.txt \
	    $(call lef_words,$(KIT_LEFS)) --out $(SPARE_CASES)/pmu_part || status=1; \
	python3 tests/cases/spare_cases.py --def $(TOP_DIR)/final.def --spares flow/pmu_top/spares.txt \
	    $(call lef_words,$(KIT_LEFS) $(TOP_PART_LEF)) --out $(SPARE_CASES)/pmu_top || status=1; \
	exit $$status

else ifeq ($(REVISION),d1)

# D1 takes spares of the top alone, so the top is checked against the list of
# cells that the patch used, and the partition as in D0. D1 places no cell,
# so D0's placed DEF stands in for the top's.
D1_USED := $(TOP_DIR)/patch_cells.tsv
D1_PLACED := $(BUILD)/pmu_top_d0/place.def

$(D1_USED): $(TOP_FINAL) ;

check-spares: $(PART_DIR)/final.def $(PART_PLACE) $(TOP_DIR)/final.def $(TOP_DIR)/spares.tsv $(D1_USED) \
    $(D1_PLACED) $(SPARE_CHECK_INPUTS)
	status=0; \
	python3 scripts/check_spares.py --def $(PART_DIR)/final.def --spares flow/pmu_part/spares.txt \
	    --placed-def $(PART_DIR)/place.def $(call lef_words,$(KIT_LEFS)) \
	    --report $(CHECK_DIR)/spares_pmu_part.txt || status=1; \
	python3 scripts/check_spares.py --def $(TOP_DIR)/final.def --spares flow/pmu_top/spares.txt \
	    --placed-def $(D1_PLACED) $(call lef_words,$(KIT_LEFS) $(TOP_PART_LEF)) --used $(D1_USED) \
	    --report $(CHECK_DIR)/spares_pmu_top.txt || status=1; \
	exit $$status

# D0's cases cover the partition, which D1 leaves as it is.
test-check-spares: $(TOP_DIR)/final.def $(TOP_DIR)/spares.tsv $(D1_USED) tests/cases/spare_cases.py \
    $(SPARE_CHECK_INPUTS)
	python3 tests/cases/spare_cases.py --def $(TOP_DIR)/final.def --spares flow/pmu_top/spares.txt \
	    $(call lef_words,$(KIT_LEFS) $(TOP_PART_LEF)) --used $(D1_USED) --out $(SPARE_CASES)/pmu_top

else

check-spares test-check-spares:
	$(error $@ checks the spares of D0 and D1 alone; run it as d0-$@ or d1-$@, or with REVISION=d0 or d1)

endif

# CLEAN
clean: clean-spares

clean-spares:
	rm -rf $(SPARE_CASES)
	rm -f $(CHECK_DIR)/spares_pmu_*.txt
