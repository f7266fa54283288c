# CONTINUOUS INTEGRATION
# Synthesis, floorplan, global and detailed placement of the partition. The
# layout stages stop with an error on a constraint gap in either mode, a
# constraint that matches nothing, an illegal macro, an open supply pin, an
# illegal placement or a cell far from its tap.
ci-part: place-part check-shift-part

.PHONY: ci ci-first signoff-part signoff-top signoff-b1-bench signoff-d1-bench bench-periods-b1 \
    early-part early-top clean-ci

CI_DIR := $(BUILD)/ci
# SIGNOFF_JOBS is the cores of one sign-off run. CI gives each lane its own
# share. SIGNOFF_FLAGS passes more words to every sign-off run, such as
# --release.
SIGNOFF_JOBS := 12
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-part: $(BENCH_SOURCES)
	$(SIGNOFF) signoff/pmu_part.toml --only lock,design,bench --out $(CI_DIR)/signoff_part

# B1's design is the patched RTL and bench, so its coverage and mutants are
# the patched pmu_access's.
signoff-b1-bench: $(BENCH_SOURCES)
	$(SIGNOFF) signoff/pmu_top_b1.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_top_b1

# D1's design is the D1 patches on top of B1's. Its mutant draw, which took
# 19 of the leg's 28 minutes beside the other lanes, is left to the whole
# sign-off run of pmu_top_d1 in make signoff.
signoff-d1-bench: $(BENCH_SOURCES)
	$(SIGNOFF) signoff/pmu_top_d1.toml --only lock,design,bench,coverage --out $(CI_DIR)/signoff_top_d1

# The top's design holds every module of both levels, so its coverage and
# mutants stand for the partition's too.
signoff-top: $(BENCH_SOURCES)
	$(SIGNOFF) signoff/pmu_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_top

# The B1 bench with the core clock at C0's 0.909 ns and reg_clk at 4.0 ns
bench-periods-b1:
	$(MAKE) --no-print-directory REVISION=b1 bench-periods BENCH_PERIODS=0.909

# Each revision's level has a configuration and an output folder of its own.
early-part: $(PART_PLACE)
	$(SIGNOFF) signoff/pmu_part$(PART_SUFFIX).toml --early $(PART_DIR)/place.def \
	    --out $(CI_DIR)/early_part$(PART_SUFFIX)

early-top: views-part $(TOP_PLACE)
	$(SIGNOFF) signoff/pmu_top$(LEVEL_SUFFIX).toml --early $(TOP_DIR)/place.def \
	    --out $(CI_DIR)/early_top$(LEVEL_SUFFIX)

# LANES
# The legs run in three lanes side by side, and each lane runs its legs one
# after the other, whatever the legs before gave. Two legs that build the
# same file are kept in one lane. Every layout leg starts from the A0
# partition, the C0 and D0 legs from the A0 floorplans, and D0 from C0's
# netlists, so all of them share the layout lane, in that order.
#
# The patched sources and benches are read by legs of several lanes, so they
# are made once ahead of the lanes, as a leg of their own. Should that fail,
# the legs that read them fail without running.
CI_FIRST := bench-sources
CI_NEEDS_FIRST := signoff-b1-bench bench-periods-b1 test-bench-faults early-part-c0 early-top-c0 \
    early-part-d0 early-top-d0 signoff-d1-bench signoff-top signoff-part test-repairs

# Each lane has a fixed share of the 15 cores, so that runs repeat. The
# sign-off runs of a lane take its share as SIGNOFF_JOBS, and the layout
# tools run 4 threads (THREADS). With 12 cores a top-level sign-off run kept
# only 6.5 to 7 of them busy on average and ended on a few long jobs, so the
# two such runs go side by side.
CI_LANES := top b1 d1 layout
CI_LANE.top := test-check-floorplan test-compare-pins test-reset-reach signoff-top signoff-part
CI_JOBS.top := 4
CI_LANE.b1 := test-bench-faults bench-periods-b1 signoff-b1-bench
CI_JOBS.b1 := 6
CI_LANE.d1 := signoff-d1-bench test-repairs
CI_JOBS.d1 := 2
CI_LANE.layout := ci-part equiv-part early-part early-top check-floorplan slvt-share b0-outline \
    early-part-c0 early-top-c0 early-part-d0 early-top-d0
CI_JOBS.layout := 3

CI_LEGS := $(foreach lane,$(CI_LANES),$(CI_LANE.$(lane)))

# $(call ci_leg,LEG,LANE,CORES): runs one leg into its log, then prints the
# log with the leg's line and adds the line to legs.txt. The line gives the
# wall time and the processor time (user and system) of the leg. The lock
# keeps the logs of legs that end together apart on the console.
define ci_leg
start=$$(date +%s); \
if [[ " $(CI_NEEDS_FIRST) " == *" $(1) "* ]] && grep -q '^$(CI_FIRST) .* fail ' $(CI_DIR)/legs.txt; then \
    echo "not run: $(CI_FIRST) failed" > $(CI_DIR)/$(1).log; : > $(CI_DIR)/$(1).cpu; result=fail; \
elif { TIMEFORMAT=%0U+%0S; time $(MAKE) --no-print-directory SIGNOFF_JOBS=$(3) $(1) \
        > $(CI_DIR)/$(1).log 2>&1 < /dev/null; } 2> $(CI_DIR)/$(1).cpu; then \
    result=pass; else result=fail; fi; \
line=$$(printf '%-20s %s %5d s  cpu %5d s  %s' $(1) $$result $$(( $$(date +%s) - start )) \
    $$(( $$(cat $(CI_DIR)/$(1).cpu) )) $(2)); \
{ echo "=== $(1)"; cat $(CI_DIR)/$(1).log; echo "$$line"; echo "$$line" >> $(CI_DIR)/legs.txt; } \
    | flock $(CI_DIR)/console.lock cat
endef

ci-first:
	@$(call ci_leg,$(CI_FIRST),first,1)

ci-lane-%:
	@for leg in $(CI_LANE.$*); do \
	    $(call ci_leg,$$leg,$*,$(CI_JOBS.$*)); \
	done

# Each lane is a make of its own in the background. A leg left without a
# line in legs.txt, because its lane stopped short, is counted as failed.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/legs.txt
	@touch $(CI_DIR)/legs.txt
	@$(MAKE) --no-print-directory ci-first
	@start=$$(date +%s); pids=(); \
	for lane in $(CI_LANES); do $(MAKE) --no-print-directory ci-lane-$$lane & pids+=($$!); done; \
	for pid in "$${pids[@]}"; do wait $$pid || echo "a lane ended with status $$?"; done; \
	echo "=== legs, $$(( $$(date +%s) - start )) s for the lanes"
	@for leg in $(CI_FIRST) $(CI_LEGS); do \
	    grep -q "^$$leg " $(CI_DIR)/legs.txt || printf '%-20s %s    no result\n' $$leg fail >> $(CI_DIR)/legs.txt; \
	done
	@cat $(CI_DIR)/legs.txt
	@passed=$$(grep -c ' pass ' $(CI_DIR)/legs.txt || true); \
	failed=$$(grep -c ' fail ' $(CI_DIR)/legs.txt || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

clean: clean-ci

clean-ci:
	rm -rf $(CI_DIR)
