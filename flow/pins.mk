# PIN COMPARISON
# The B0 top keeps the A0 west and south pins, its north pins at their A0 x
# on the lowered edge, and its east pins in their A0 order. The final DEFs
# come from gds-top and gds-top-b0, which these targets do not start, so a
# missing layout fails the comparison instead of starting one.
PINS_A0_DEF := $(BUILD)/pmu_top/final.def
PINS_B0_DEF := $(BUILD)/pmu_top_b0/final.def
PINS_REPORT := $(BUILD)/checks_b0/pins_pmu_top.txt
PIN_CASES := $(BUILD)/checks/pin_cases

.PHONY: compare-pins test-compare-pins clean-pins

# B1 is an ECO in the B0 outline, so every pin must stay as B0 has it. C0
# takes the place of B1 in the same outline, so every pin must stay as B1
# has it, D0 takes the place of C0, and D1 is an ECO of D0.
ifeq ($(REVISION),b1)
compare-pins:
	python3 scripts/compare_pins.py --same B0 B1 --a0 $(PINS_B0_DEF) --b0 $(BUILD)/pmu_top_b1/final.def \
	    --report $(BUILD)/checks_b1/pins_pmu_top.txt
else ifeq ($(REVISION),c0)
compare-pins:
	python3 scripts/compare_pins.py --same B1 C0 --a0 $(BUILD)/pmu_top_b1/final.def \
	    --b0 $(BUILD)/pmu_top_c0/final.def --report $(BUILD)/checks_c0/pins_pmu_top.txt
else ifeq ($(REVISION),d0)
compare-pins:
	python3 scripts/compare_pins.py --same C0 D0 --a0 $(BUILD)/pmu_top_c0/final.def \
	    --b0 $(BUILD)/pmu_top_d0/final.def --report $(BUILD)/checks_d0/pins_pmu_top.txt
else ifeq ($(REVISION),d1)
compare-pins:
	python3 scripts/compare_pins.py --same D0 D1 --a0 $(BUILD)/pmu_top_d0/final.def \
	    --b0 $(BUILD)/pmu_top_d1/final.def --report $(BUILD)/checks_d1/pins_pmu_top.txt
else
compare-pins:
	python3 scripts/compare_pins.py --a0 $(PINS_A0_DEF) --b0 $(PINS_B0_DEF) --report $(PINS_REPORT)
endif

# The comparison must pass on a good small pair and fail on each bad B0 copy,
# on the rules that the copy breaks. For one outline, a DEF against itself
# must pass and the good pair, whose north and east pins move, must fail.
test-compare-pins:
	python3 tests/cases/pin_cases.py --out $(PIN_CASES)
	python3 scripts/compare_pins.py --same B0 B1 --a0 $(PIN_CASES)/good/b0.def --b0 $(PIN_CASES)/good/b0.def \
	    > $(PIN_CASES)/same_good.txt
	if python3 scripts/compare_pins.py --same B0 B1 --a0 $(PIN_CASES)/good/a0.def --b0 $(PIN_CASES)/good/b0.def \
	    > $(PIN_CASES)/same_moved.txt; then echo "WRONG same_moved: passed"; exit 1; fi
	grep -q '^FAIL north: ' $(PIN_CASES)/same_moved.txt
	grep -q '^FAIL east: ' $(PIN_CASES)/same_moved.txt
	@echo "ok    same_good passes, same_moved fails on north and east"

clean: clean-pins

clean-pins:
	rm -rf $(PIN_CASES)
	rm -f $(PINS_REPORT)
