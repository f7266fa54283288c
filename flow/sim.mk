include tools/sim.mk

# SIMULATION FILES
SIM_DIR := $(BUILD)/sim$(LEVEL_SUFFIX)
SIM_CELLS := $(SIM_DIR)/cells/cells.f
SIM_SRAM := models/fakeram7_64x28.sv
RELEASED_RTL := $(sort $(wildcard rtl/pmu_*.sv))
B1_SIM_RTL := $(patsubst rtl/pmu_access.sv,$(B1_RTL),$(RELEASED_RTL))
D1_SIM_RTL := $(patsubst rtl/pmu_access.sv,$(D1_RTL),$(RELEASED_RTL))
# C0 is the B1 RTL laid out again, and D0 is C0 laid out again. D1 has its
# own patch.
SIM_RTL := $(if $(filter d1,$(REVISION)),$(D1_SIM_RTL),$(if $(filter b1 c0 d0,$(REVISION)),$(B1_SIM_RTL),$(RELEASED_RTL)))
SIM_PART_NETLIST := $(PART_DIR)/final.v
SIM_TOP_NETLIST := $(TOP_DIR)/final.v
SIM_PART_CHAINS := $(PART_DIR)/scan_chains.txt
SIM_TOP_CHAINS := $(TOP_DIR)/scan_chains.txt

.PHONY: scan-shift-part scan-shift-top xprop-top xprop-top-rtl xprop-top-netlist test-xprop \
    bench-periods test-bench-faults prove-survivors clean-sim

# CELL MODELS
# The netlists use the kit's LVT cells, whose models are wrappers of the RVT
# models, written here and never kept in the repository. C0 also places
# SLVT cells, wrapped the same way.
SIM_SLVT_CELLS := $(if $(C0_LIKE), --slvt-out $(SIM_DIR)/cells/cells_slvt.v)

$(SIM_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --out $(SIM_DIR)/cells/cells_lvt.v --list $@$(SIM_SLVT_CELLS)

# $(call sim_files,LIST,FILES)
sim_files = mkdir -p $(dir $(1)) && printf '%s\n' -f $(SIM_CELLS) $(2) > $(1)

# $(call run_checked,RUN,LOG)
# The log is kept whatever the outcome, and a run passes only on exit 0 with
# the testbench's own closing line.
run_checked = status=0; $(1) > $(2) 2>&1 || status=$$?; cat $(2); \
    grep -Eq '^[0-9]+ passed, 0 failed$$' $(2) && test $$status -eq 0

# SCAN SHIFT
# Every chain of the final netlist shifts a pattern with scan_en and
# test_mode held high, and must give it back after exactly its listed length.
SCAN_PART_DIR := $(SIM_DIR)/scan_part
SCAN_TOP_DIR := $(SIM_DIR)/scan_top

scan-shift-part: $(SIM_CELLS) $(SIM_PART_NETLIST) $(SIM_PART_CHAINS)
	python3 scripts/scan_shift.py prepare --part-chains $(SIM_PART_CHAINS) \
	    --out $(SCAN_PART_DIR)/lengths.f
	$(call sim_files,$(SCAN_PART_DIR)/files.f,$(SIM_SRAM) $(SIM_PART_NETLIST) \
	    tests/scan_shift_tb.sv -f $(SCAN_PART_DIR)/lengths.f)
	status=0; $(call simulate_netlist,$(SCAN_PART_DIR)/files.f,scan_shift_part_tb) \
	    > $(SCAN_PART_DIR)/sim.log 2>&1 || status=$$?; \
	python3 scripts/scan_shift.py check --part-chains $(SIM_PART_CHAINS) \
	    --log $(SCAN_PART_DIR)/sim.log --out $(SCAN_PART_DIR)/results.md && test $$status -eq 0

scan-shift-top: $(SIM_CELLS) $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST) $(SIM_PART_CHAINS) $(SIM_TOP_CHAINS)
	python3 scripts/scan_shift.py prepare --part-chains $(SIM_PART_CHAINS) \
	    --top-chains $(SIM_TOP_CHAINS) --out $(SCAN_TOP_DIR)/lengths.f
	$(call sim_files,$(SCAN_TOP_DIR)/files.f,$(SIM_SRAM) $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST) \
	    tests/scan_shift_tb.sv -f $(SCAN_TOP_DIR)/lengths.f)
	status=0; $(call simulate_netlist,$(SCAN_TOP_DIR)/files.f,scan_shift_top_tb) \
	    > $(SCAN_TOP_DIR)/sim.log 2>&1 || status=$$?; \
	python3 scripts/scan_shift.py check --part-chains $(SIM_PART_CHAINS) \
	    --top-chains $(SIM_TOP_CHAINS) --log $(SCAN_TOP_DIR)/sim.log \
	    --out $(SCAN_TOP_DIR)/results.md && test $$status -eq 0

# FOUR-STATE RESET
# pmu_top from X, both resets held for their minimum length with the clocks
# running, then no X or Z on reg_ack, reg_rdata or irq.
XPROP_RTL_DIR := $(SIM_DIR)/xprop_rtl
XPROP_NETLIST_DIR := $(SIM_DIR)/xprop_netlist

xprop-top: xprop-top-rtl xprop-top-netlist

xprop-top-rtl: $(SIM_CELLS) $(SIM_RTL)
	$(call sim_files,$(XPROP_RTL_DIR)/files.f,$(SIM_RTL) $(SIM_SRAM) tests/xprop_tb.sv)
	$(call run_checked,$(call simulate,$(XPROP_RTL_DIR)/files.f,xprop_tb),$(XPROP_RTL_DIR)/sim.log)

xprop-top-netlist: $(SIM_CELLS) $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST)
	$(call sim_files,$(XPROP_NETLIST_DIR)/files.f,$(SIM_SRAM) $(SIM_PART_NETLIST) \
	    $(SIM_TOP_NETLIST) tests/xprop_tb.sv)
	$(call run_checked,$(call simulate_netlist,$(XPROP_NETLIST_DIR)/files.f,xprop_tb),\
	    $(XPROP_NETLIST_DIR)/sim.log)

# The check must fail on a copy of the RTL with one reset removed, by
# reporting X on the outputs that the missing reset reaches.
XPROP_CASES := overflow_reset

test-xprop: xprop-top-rtl
	failed=0; \
	for case in $(XPROP_CASES); do \
	    dir=$(SIM_DIR)/xprop_$$case; \
	    python3 tests/cases/xprop_cases.py make --case $$case --out $$dir; \
	    printf '%s\n' -f $(SIM_CELLS) -f $$dir/rtl.f $(SIM_SRAM) tests/xprop_tb.sv > $$dir/files.f; \
	    status=0; $(call simulate,$$dir/files.f,xprop_tb) > $$dir/sim.log 2>&1 || status=$$?; \
	    cat $$dir/sim.log; \
	    python3 tests/cases/xprop_cases.py judge --case $$case --log $$dir/sim.log \
	        --status $$status || failed=1; \
	done; \
	test $$failed -eq 0

# BENCH AT OTHER CORE PERIODS
# Every run of the sign-off bench with clk at each of BENCH_PERIODS and
# reg_clk at its own 4.0 ns, in four states. The first run builds alone.
BENCH_PERIODS ?= 0.909 0.833
BENCH_JOBS ?= 4
BENCH_DESIGN := designs/pmu_top$(if $(filter b1,$(REVISION)),_b1)$(if $(filter d1,$(REVISION)),_d1,$(C0_SUFFIX)).json
# The sign-off bench of each level is its lineage's copy with the repair tests.
BENCH_LINEAGE := $(if $(filter d1,$(REVISION)),d1,$(if $(filter b1 c0 d0,$(REVISION)),b1,a0))
BENCH_FILES := $(REPAIR_MODEL.$(BENCH_LINEAGE)) $(REPAIR_DIR)/$(BENCH_LINEAGE)/pmu_tb.sv
BENCH_PERIOD_DIR := $(SIM_DIR)/bench_periods

bench-periods: THREADS := 1
bench-periods: $(SIM_CELLS) $(SIM_RTL) $(SIM_SRAM) $(BENCH_FILES) tests/repair/repair_tests.svh $(BENCH_DESIGN) \
    scripts/bench_periods.py
	$(call sim_files,$(BENCH_PERIOD_DIR)/files.f,$(SIM_RTL) $(SIM_SRAM) $(BENCH_FILES) +incdir+tests/repair)
	python3 scripts/bench_periods.py --design $(BENCH_DESIGN) --periods $(BENCH_PERIODS) \
	    --jobs $(BENCH_JOBS) --out $(BENCH_PERIOD_DIR) \
	    --simulate "$(call simulate,$(BENCH_PERIOD_DIR)/files.f,pmu_tb)"

# BENCH FAULTS
# Each case is a copy of the bench or model with one deliberate error, or a
# plusarg that breaks a rule of the stimulus, and every case must fail.
BENCH_FAULT_DIR := $(BUILD)/sim/bench_faults

test-bench-faults: THREADS := 1
test-bench-faults: $(SIM_CELLS) $(RELEASED_RTL) $(B1_SOURCES) $(D1_SOURCES) tb/pmu_tb.sv tb/pmu_model.sv \
    tests/cases/bench_faults.txt scripts/bench_faults.py
	python3 scripts/bench_faults.py --cases tests/cases/bench_faults.txt --cells $(SIM_CELLS) \
	    --rtl $(RELEASED_RTL) --b1-rtl $(B1_SIM_RTL) \
	    --d1-rtl $(D1_SIM_RTL) \
	    --bench tb --b1-bench $(B1_SOURCE_DIR)/tb --d1-bench $(D1_SOURCE_DIR)/tb --sram $(SIM_SRAM) \
	    --out $(BENCH_FAULT_DIR) --simulate "$(call simulate,{files},pmu_tb)"

# SURVIVING MUTANTS
# The proofs behind the written reasons for the mutants that no bench run
# catches (about 25 minutes, one thread). The early-request bench must pass
# on the RTL and fail on the copy with mutant 9.
MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs

prove-survivors: $(SIM_CELLS)
	CELLS=$(SIM_CELLS) BUILD=$(BUILD) tests/mutants/run.sh
	$(call run_checked,$(call simulate,$(MUTANT_PROOF_DIR)/sim/original/files.f,request_rise_tb),\
	    $(MUTANT_PROOF_DIR)/sim/original/sim.log)
	status=0; $(call simulate,$(MUTANT_PROOF_DIR)/sim/mutant9/files.f,request_rise_tb) \
	    > $(MUTANT_PROOF_DIR)/sim/mutant9/sim.log 2>&1 || status=$$?; \
	grep -Eq '^0 passed, 1 failed$$' $(MUTANT_PROOF_DIR)/sim/mutant9/sim.log

# CLEAN
clean: clean-sim

clean-sim:
	rm -rf $(SIM_DIR)
