# TOP FILES
# B1 synthesizes its patched RTL with the same settings, as the reference of
# its equivalence; its layout is the ECO of the B0 top. C0 synthesizes the
# same patched RTL for its own clock, and D0 lays out C0's netlist. D1
# synthesizes its own patched RTL with C0's settings, as the reference of its
# equivalence; its layout is the metal-only ECO of the D0 top.
TOP_SYNTH_DIR := $(BUILD)/synth_pmu_top$(if $(filter b1,$(REVISION)),_b1)$(if $(filter d1,$(REVISION)),_d1,$(C0_SUFFIX))
TOP_DIR := $(BUILD)/pmu_top$(LEVEL_SUFFIX)
TOP_NETLIST := $(TOP_SYNTH_DIR)/pmu_top.v
TOP_FLOORPLAN := $(TOP_DIR)/floorplan.odb
TOP_PDN := $(TOP_DIR)/pdn.odb
TOP_PLACE := $(TOP_DIR)/place.odb
CHECK_DIR := $(BUILD)/checks$(LEVEL_SUFFIX)

TOP_RTL := $(filter-out $(PART_RTL),$(sort $(wildcard rtl/pmu_*.sv)))
ifneq ($(filter b1 c0 d0,$(REVISION)),)
TOP_RTL := $(patsubst rtl/pmu_access.sv,$(B1_RTL),$(TOP_RTL))
endif
ifeq ($(REVISION),d1)
TOP_RTL := $(patsubst rtl/pmu_access.sv,$(D1_RTL),$(filter-out $(PART_RTL),$(sort $(wildcard rtl/pmu_*.sv))))
endif
TOP_FUNC_SDC := constraints/pmu_top$(C0_SUFFIX).func.sdc
TOP_SDC := $(TOP_FUNC_SDC) constraints/pmu_top.shift.sdc /opt/signoff/sdc.tcl

# From the floorplan on, the top reads the routed partition's views. The
# stages time the slow and fast corners only, but sign-off reads the typical
# view with the same layout, so all three are kept current.
TOP_PART_VIEWS := $(PART_DIR)/routed
TOP_PART_LEF := $(TOP_PART_VIEWS)/pmu_part.lef
TOP_PART_LIBS := $(foreach corner,SS TT FF,$(TOP_PART_VIEWS)/pmu_part_$(corner).lib)
TOP_SETUP := $(COMMON_TCL) flow/pmu_top/setup.tcl $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIBS)

.PHONY: synth-top floorplan-top place-top check-floorplan test-check-floorplan \
    b0-outline slvt-share clean-top

# SYNTHESIS
# The partitions come in as their slow timing view. The reset synchronizers
# need the kit's flop with asynchronous clear, which the common cell choice
# bars.
synth-top: $(TOP_NETLIST)

ifneq ($(REVISION),d0)
# C0 reads its own placed partition's slow view, and D1 reads C0's.
C0_PART_LIB_SS := $(BUILD)/pmu_part_c0/pmu_part_SS.lib
TOP_SYNTH_PART_LIB := $(if $(filter c0,$(REVISION)),$(PART_LIB_SS),$(if $(filter d1,$(REVISION)),$(C0_PART_LIB_SS),$(A0_PART_LIB_SS)))
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_PART_LIB) flow/common/kit.tcl tools/synth.tcl
TOP_SYNTH := $(call synthesize,pmu_top,$(TOP_SYNTH_DIR),$(TOP_FUNC_SDC),$(TOP_RTL),\
    libs=$(TOP_SYNTH_PART_LIB) allow=DFFASRHQNx1_ASAP7_75t_L)

$(TOP_NETLIST).sum: $(TOP_SYNTH_INPUTS) FORCE
	$(call signature,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH))

$(TOP_NETLIST): $(TOP_NETLIST).sum
	$(TOP_SYNTH) 2>&1 | tee $(TOP_SYNTH_DIR)/synth.log
endif

# FLOORPLAN AND POWER
floorplan-top: $(TOP_PDN)

# B0 has a floorplan script of its own, which takes its pins from the A0
# floorplan. C0 runs it too, so that its outline and pins are B0's (and so
# B1's) wherever its partition fits the B0 channels.
TOP_FLOORPLAN_SCRIPT := flow/pmu_top/floorplan$(if $(LEVEL_SUFFIX),_b0).tcl
TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SETUP) $(PART_PLACE) $(TOP_FLOORPLAN_SCRIPT) \
    flow/pmu_top/floorplan_procs.tcl flow/common/pins.tcl $(if $(LEVEL_SUFFIX),$(BUILD)/pmu_top/floorplan.def)
TOP_FLOORPLAN_RUN := $(call layout,$(TOP_FLOORPLAN_SCRIPT))

$(TOP_FLOORPLAN).sum: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call signature,$(TOP_FLOORPLAN_INPUTS),$(TOP_FLOORPLAN_RUN))

$(TOP_FLOORPLAN): $(TOP_FLOORPLAN).sum
	$(TOP_FLOORPLAN_RUN) 2>&1 | tee $(TOP_DIR)/floorplan.log

TOP_PDN_INPUTS := $(TOP_FLOORPLAN) $(TOP_SETUP) flow/pmu_top/pdn.tcl
TOP_PDN_RUN := $(call layout,flow/pmu_top/pdn.tcl)

$(TOP_PDN).sum: $(TOP_PDN_INPUTS) FORCE
	$(call signature,$(TOP_PDN_INPUTS),$(TOP_PDN_RUN))

$(TOP_PDN): $(TOP_PDN).sum
	$(TOP_PDN_RUN) 2>&1 | tee $(TOP_DIR)/pdn.log

# PLACEMENT
place-top: $(TOP_PLACE)

TOP_PLACE_INPUTS := $(TOP_PDN) $(TOP_SETUP) flow/pmu_top/place.tcl flow/pmu_top/scan.tcl \
    $(if $(filter b0,$(REVISION)),$(BUILD)/pmu_top/scan_chains.txt) \
    $(if $(C0_LIKE),flow/pmu_top/place_c0.tcl flow/pmu_top/c0_groups.tcl) \
    $(if $(filter d0,$(REVISION)),flow/common/spares.tcl flow/pmu_top/spares.txt)
TOP_PLACE_RUN := $(call layout,flow/pmu_top/place.tcl)

$(TOP_PLACE).sum: $(TOP_PLACE_INPUTS) FORCE
	$(call signature,$(TOP_PLACE_INPUTS),$(TOP_PLACE_RUN))

$(TOP_PLACE): $(TOP_PLACE).sum
	$(TOP_PLACE_RUN) 2>&1 | tee $(TOP_DIR)/place.log

# FLOORPLAN CHECKS
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(if $(C0_LIKE),$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef) \
    $(KIT_LEF_DIR)/fakeram7_64x28.lef
lef_words = $(foreach lef,$(1),--lef $(lef))

# B1 places no cell anew, so its layout ahead of the fill stands for the
# placed top.
TOP_PLACED := $(if $(filter b1,$(REVISION)),$(TOP_DIR)/eco,$(TOP_DIR)/place)

check-floorplan: $(PART_PLACE) $(TOP_PLACED).odb
	python3 scripts/check_floorplan.py --level partition --def $(PART_DIR)/place.def \
	    $(call lef_words,$(KIT_LEFS)) --settings flow/pmu_part/setup.tcl \
	    --limits signoff/pmu_part$(PART_SUFFIX).limits.toml --sram-orientations "R0 MY" \
	    $(if $(LEVEL_SUFFIX),--max-utilization 0.48) --report $(CHECK_DIR)/floorplan_pmu_part.txt
	python3 scripts/check_floorplan.py --level top --def $(TOP_PLACED).def \
	    $(call lef_words,$(KIT_LEFS) $(TOP_PART_LEF)) --settings flow/pmu_top/setup.tcl \
	    --limits signoff/pmu_top$(LEVEL_SUFFIX).limits.toml $(if $(LEVEL_SUFFIX),--west-pin-ratio 1) \
	    --report $(CHECK_DIR)/floorplan_pmu_top.txt

b0-outline: $(PART_PLACE) $(TOP_FLOORPLAN)
	python3 scripts/b0_outline.py --top-def $(TOP_DIR)/floorplan.def --partition-def $(PART_DIR)/place.def \
	    $(call lef_words,$(KIT_LEFS) $(TOP_PART_LEF)) --report $(CHECK_DIR)/b0_outline.txt

slvt-share: $(PART_PLACE) $(TOP_PLACED).odb
	python3 scripts/slvt_share.py $(PART_DIR)/place.def --report $(CHECK_DIR)/slvt_pmu_part.txt
	python3 scripts/slvt_share.py $(TOP_PLACED).def --report $(CHECK_DIR)/slvt_pmu_top.txt

# The check must pass on a clean small top and fail on each mutated copy, on
# the rule that the mutation breaks.
FLOORPLAN_CASES := $(CHECK_DIR)/floorplan_cases

test-check-floorplan:
	python3 tests/cases/floorplan_cases.py --out $(FLOORPLAN_CASES) $(call lef_words,$(KIT_LEFS))

# CLOCK TREE, ROUTING, FILL AND GDS
-include flow/pmu_top/backend.mk

# CLEAN
clean: clean-top

clean-top:
	rm -rf $(TOP_DIR) $(TOP_SYNTH_DIR) $(FLOORPLAN_CASES)
	rm -f $(CHECK_DIR)/floorplan_pmu_*.txt $(CHECK_DIR)/b0_outline.txt $(CHECK_DIR)/slvt_pmu_*.txt
