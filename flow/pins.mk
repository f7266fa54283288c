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

compare-pins:
	python3 scripts/compare_pins.py --a0 $(PINS_A0_DEF) --b0 $(PINS_B0_DEF) --report $(PINS_REPORT)

# The comparison must pass on a good small pair and fail on each bad B0 copy,
# on the rules that the copy breaks.
test-compare-pins:
	python3 tests/cases/pin_cases.py --out $(PIN_CASES)

clean: clean-pins

clean-pins:
	rm -rf $(PIN_CASES)
	rm -f $(PINS_REPORT)
