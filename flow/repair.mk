# REPAIR TESTS
# The unit tests of the reset repairs (access unit and register port) and the
# bench tests of the fold bank repairs run on the mended sources of the A0, B1
# and D1 lineages, where they must pass, and on the sources as they stood
# before the mends, which the patches in tests/repair rebuild, where they must
# fail.
REPAIR_TEST_DIR := $(BUILD)/sim/repair_tests
REPAIR_JOBS := $(if $(filter 1 2 3,$(SIGNOFF_JOBS)),$(SIGNOFF_JOBS),4)

.PHONY: test-repairs reset-reach test-reset-reach

test-repairs: THREADS := 1
test-repairs: $(SIM_CELLS) $(RELEASED_RTL) $(BENCH_SOURCES) $(wildcard tests/repair/*) scripts/repair_runs.py
	python3 scripts/repair_runs.py --rtl $(RELEASED_RTL) --access rtl/pmu_access.sv $(B1_RTL) $(D1_RTL) \
	    --bench $(foreach lineage,a0 b1 d1,$(REPAIR_MODEL.$(lineage)):$(REPAIR_DIR)/$(lineage)/pmu_tb.sv) \
	    --cells $(SIM_CELLS) --sram $(SIM_SRAM) --out $(REPAIR_TEST_DIR) --jobs $(REPAIR_JOBS) \
	    --simulate "$(call simulate,{files},{top})"

# RESET REACH
# No asynchronously asserted reset may reach the data or load enable of a
# register that it does not reset. Each level's synthesized netlist is read in
# functional mode. The partition's rst_n reaches only its reset register, so
# the top takes that pin as a sampled reset input.
RESET_REACH_DIR := $(BUILD)/checks$(LEVEL_SUFFIX)/reset_reach
RESET_REACH_PART_LIB := $(BUILD)/pmu_part$(C0_SUFFIX)/pmu_part_SS.lib
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib

reset-reach: $(PART_NETLIST) $(TOP_NETLIST) $(RESET_REACH_PART_LIB) scripts/reset_reach.py
	mkdir -p $(RESET_REACH_DIR)
	python3 scripts/reset_reach.py $(PART_NETLIST) --reset rst_n --case scan_en=0 --liberty $(SRAM_LIB) \
	    | tee $(RESET_REACH_DIR)/pmu_part.txt
	python3 scripts/reset_reach.py $(TOP_NETLIST) --reset rst_n --reset reg_rst_n --case test_mode=0 \
	    --case scan_en=0 --sampled-input pmu_part:rst_n --liberty $(RESET_REACH_PART_LIB) \
	    | tee $(RESET_REACH_DIR)/pmu_top.txt

test-reset-reach: scripts/reset_reach.py tests/cases/reset_reach_cases.py
	python3 tests/cases/reset_reach_cases.py --out $(BUILD)/checks/reset_reach_cases
