SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD ?= build
export BUILD

include tools/tools.mk

# PARTITION FILES
PART_SYNTH_DIR := $(BUILD)/synth_pmu_part
PART_DIR := $(BUILD)/pmu_part
PART_NETLIST := $(PART_SYNTH_DIR)/pmu_part.v
PART_FLOORPLAN := $(PART_DIR)/floorplan.odb
PART_GLOBAL := $(PART_DIR)/global_place.odb
PART_PLACE := $(PART_DIR)/place.odb
PART_LEF := $(PART_DIR)/pmu_part.lef
PART_LIB_SS := $(PART_DIR)/pmu_part_SS.lib
PART_LIB_FF := $(PART_DIR)/pmu_part_FF.lib

PART_RTL := $(sort $(wildcard rtl/pmu_part*.sv rtl/pmu_fold_bank*.sv \
    rtl/pmu_secded_*.sv rtl/pmu_sram.sv rtl/pmu_clock_gate.sv))
PART_FUNC_SDC := constraints/pmu_part.func.sdc
PART_SDC := $(PART_FUNC_SDC) constraints/pmu_part.shift.sdc /opt/signoff/sdc.tcl
COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))
PART_SETUP := $(COMMON_TCL) flow/pmu_part/setup.tcl $(PART_SDC)

# SIGNATURES
# A stage runs again only when the content of its inputs or its command
# changes. The signature beside its output holds both and is rewritten only
# on a change, so that make's time stamps follow content.
quote = '$(subst ','\'',$(1))'
define signature
@mkdir -p $(@D)
@{ printf '%s\n' $(call quote,$(2)) $(call quote,$(TOOL_VERSIONS)); sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth-part floorplan-part global-place-part place-part abstract-part \
    ci-part clean clean-part FORCE
FORCE:

all: abstract-part

# SYNTHESIS
synth-part: $(PART_NETLIST)

PART_SYNTH_INPUTS := $(PART_RTL) $(PART_SDC) flow/common/kit.tcl tools/synth.tcl
PART_SYNTH := $(call synthesize,pmu_part,$(PART_SYNTH_DIR),$(PART_FUNC_SDC),$(PART_RTL))

$(PART_NETLIST).sum: $(PART_SYNTH_INPUTS) FORCE
	$(call signature,$(PART_SYNTH_INPUTS),$(PART_SYNTH))

$(PART_NETLIST): $(PART_NETLIST).sum
	@test -n "$(PART_RTL)" || { echo "no partition RTL in rtl/"; exit 1; }
	$(PART_SYNTH) 2>&1 | tee $(PART_SYNTH_DIR)/synth.log

# FLOORPLAN
floorplan-part: $(PART_FLOORPLAN)

PART_FLOORPLAN_INPUTS := $(PART_NETLIST) $(PART_SETUP) flow/pmu_part/floorplan.tcl \
    flow/pmu_part/pdn.tcl
PART_FLOORPLAN_RUN := $(call layout,flow/pmu_part/floorplan.tcl)

$(PART_FLOORPLAN).sum: $(PART_FLOORPLAN_INPUTS) FORCE
	$(call signature,$(PART_FLOORPLAN_INPUTS),$(PART_FLOORPLAN_RUN))

$(PART_FLOORPLAN): $(PART_FLOORPLAN).sum
	$(PART_FLOORPLAN_RUN) 2>&1 | tee $(PART_DIR)/floorplan.log

# PLACEMENT
global-place-part: $(PART_GLOBAL)
place-part: $(PART_PLACE)

PART_GLOBAL_INPUTS := $(PART_FLOORPLAN) $(PART_SETUP) flow/pmu_part/global_place.tcl
PART_GLOBAL_RUN := $(call layout,flow/pmu_part/global_place.tcl)

$(PART_GLOBAL).sum: $(PART_GLOBAL_INPUTS) FORCE
	$(call signature,$(PART_GLOBAL_INPUTS),$(PART_GLOBAL_RUN))

$(PART_GLOBAL): $(PART_GLOBAL).sum
	$(PART_GLOBAL_RUN) 2>&1 | tee $(PART_DIR)/global_place.log

PART_PLACE_INPUTS := $(PART_GLOBAL) $(PART_SETUP) flow/pmu_part/place.tcl
PART_PLACE_RUN := $(call layout,flow/pmu_part/place.tcl)

$(PART_PLACE).sum: $(PART_PLACE_INPUTS) FORCE
	$(call signature,$(PART_PLACE_INPUTS),$(PART_PLACE_RUN))

$(PART_PLACE): $(PART_PLACE).sum
	$(PART_PLACE_RUN) 2>&1 | tee $(PART_DIR)/place.log

# ABSTRACT
# The layout view and each timing view come from sessions of their own.
abstract-part: $(PART_LEF) $(PART_LIB_SS) $(PART_LIB_FF)

PART_ABSTRACT_INPUTS := $(PART_PLACE) $(PART_SETUP) flow/pmu_part/abstract.tcl
part_view = VIEW=$(1) $(call layout,flow/pmu_part/abstract.tcl)

$(PART_LEF).sum $(PART_LIB_SS).sum $(PART_LIB_FF).sum: $(PART_ABSTRACT_INPUTS) FORCE
	$(call signature,$(PART_ABSTRACT_INPUTS),$(call part_view,$(@F)))

$(PART_LEF): $(PART_LEF).sum
	$(call part_view,lef) 2>&1 | tee $(PART_DIR)/abstract_lef.log

$(PART_LIB_SS): $(PART_LIB_SS).sum
	$(call part_view,ss) 2>&1 | tee $(PART_DIR)/abstract_ss.log

$(PART_LIB_FF): $(PART_LIB_FF).sum
	$(call part_view,ff) 2>&1 | tee $(PART_DIR)/abstract_ff.log

# CONTINUOUS INTEGRATION
# Synthesis, floorplan, global and detailed placement of the partition. The
# layout stages stop with an error on a constraint gap, a constraint that
# matches nothing, an illegal macro, an open supply pin, an illegal
# placement or a cell far from its tap.
ci-part: place-part

# CLEAN
clean: clean-part

clean-part:
	rm -rf $(PART_DIR) $(PART_SYNTH_DIR)

# TOP
# The top's rules may use BUILD, PART_LEF, PART_LIB_SS and PART_LIB_FF, the
# synthesize and layout calls of tools/tools.mk and the signature above, and
# may add their own targets to all and clean.
-include flow/pmu_top/rules.mk
