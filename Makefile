SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD ?= build
export BUILD

# REVISION
# A0 is the first outline and B0 the 6% shorter one. Both lay out the netlists
# that synthesis makes from the frozen RTL, so synthesis is shared and each
# revision has its own layout folders. A B0 target is the A0 target's name
# with -b0 appended, which runs it again with REVISION=b0. B1 is an ECO of the
# routed B0 top with the B0 partition unchanged, so its partition files are
# B0's; its targets end in -b1. C0 is the B1 RTL synthesized and laid out
# again at both levels for a 0.909 ns core clock in the B0 outline, with
# constraints of its own; its targets end in -c0. D0 lays out C0's netlists
# again at both levels with spare cells; its targets end in -d0. D1 is a
# metal-only ECO of the routed D0 top with D0's spare cells, on the D0
# partition; its targets end in -d1.
REVISION ?= a0
export REVISION
ifeq ($(REVISION),a0)
LEVEL_SUFFIX :=
PART_SUFFIX :=
else ifeq ($(REVISION),b0)
LEVEL_SUFFIX := _b0
PART_SUFFIX := _b0
else ifeq ($(REVISION),b1)
LEVEL_SUFFIX := _b1
PART_SUFFIX := _b0
else ifeq ($(REVISION),c0)
LEVEL_SUFFIX := _c0
PART_SUFFIX := _c0
else ifeq ($(REVISION),d0)
LEVEL_SUFFIX := _d0
PART_SUFFIX := _d0
else ifeq ($(REVISION),d1)
LEVEL_SUFFIX := _d1
PART_SUFFIX := _d0
else
$(error REVISION is a0, b0, b1, c0, d0 or d1, not $(REVISION))
endif
# C0 has its own synthesis and constraints, which D0 and D1 read; the others
# share A0's. C0_LIKE is set for all three, whose layouts share their rules.
C0_LIKE := $(filter c0 d0 d1,$(REVISION))
C0_SUFFIX := $(if $(C0_LIKE),_c0)

include tools/tools.mk

# B1 SOURCES
# B1 changes pmu_access alone. Its RTL and bench changes are patches in
# eco/b1, applied to copies under build/b1, so that rtl/ and tb/ stay as
# released. A copy is rewritten only when its content changes.
B1_SOURCE_DIR := $(BUILD)/b1
B1_RTL := $(B1_SOURCE_DIR)/rtl/pmu_access.sv
B1_BENCH := $(B1_SOURCE_DIR)/tb/pmu_model.sv $(B1_SOURCE_DIR)/tb/pmu_tb.sv
B1_SOURCES := $(B1_RTL) $(B1_BENCH)

.PHONY: b1-sources
b1-sources: $(B1_SOURCES)

# $(call b1_patch,SOURCE)
define b1_patch
$(B1_SOURCE_DIR)/$(1): $(1) eco/b1/$(basename $(notdir $(1))).patch
	@mkdir -p $$(@D)
	new=$$@.new.$$$$$$$$; \
	patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $(1) \
	    eco/b1/$(basename $(notdir $(1))).patch > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(foreach source,rtl/pmu_access.sv tb/pmu_model.sv tb/pmu_tb.sv,$(eval $(call b1_patch,$(source))))

# D1 SOURCES
# D1's patches in eco/d1 apply to B1's copies, in the same way.
D1_SOURCE_DIR := $(BUILD)/d1
D1_RTL := $(D1_SOURCE_DIR)/rtl/pmu_access.sv
D1_BENCH := $(D1_SOURCE_DIR)/tb/pmu_model.sv $(D1_SOURCE_DIR)/tb/pmu_tb.sv
D1_SOURCES := $(D1_RTL) $(D1_BENCH)

.PHONY: d1-sources
d1-sources: $(D1_SOURCES)

# $(call d1_patch,SOURCE)
define d1_patch
$(D1_SOURCE_DIR)/$(1): $(B1_SOURCE_DIR)/$(1) eco/d1/$(basename $(notdir $(1))).patch
	@mkdir -p $$(@D)
	new=$$@.new.$$$$$$$$; \
	patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $(B1_SOURCE_DIR)/$(1) \
	    eco/d1/$(basename $(notdir $(1))).patch > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(foreach source,rtl/pmu_access.sv tb/pmu_model.sv tb/pmu_tb.sv,$(eval $(call d1_patch,$(source))))

# REPAIR BENCHES
# The bench tests of the repairs in tests/repair join the bench of each
# lineage through a patch of their own: the released bench for A0 and B0,
# B1's copy for B1, C0 and D0, and D1's copy for D1. These copies, under
# build/repair, are the sign-off benches of every level.
REPAIR_DIR := $(BUILD)/repair
REPAIR_BASE.a0 := tb/pmu_tb.sv
REPAIR_BASE.b1 := $(B1_SOURCE_DIR)/tb/pmu_tb.sv
REPAIR_BASE.d1 := $(D1_SOURCE_DIR)/tb/pmu_tb.sv
REPAIR_MODEL.a0 := tb/pmu_model.sv
REPAIR_MODEL.b1 := $(B1_SOURCE_DIR)/tb/pmu_model.sv
REPAIR_MODEL.d1 := $(D1_SOURCE_DIR)/tb/pmu_model.sv
REPAIR_BENCHES := $(foreach lineage,a0 b1 d1,$(REPAIR_DIR)/$(lineage)/pmu_tb.sv)
BENCH_SOURCES := $(B1_SOURCES) $(D1_SOURCES) $(REPAIR_BENCHES)

.PHONY: bench-sources
bench-sources: $(BENCH_SOURCES)

# $(call repair_patch,LINEAGE)
define repair_patch
$(REPAIR_DIR)/$(1)/pmu_tb.sv: $(REPAIR_BASE.$(1)) tests/repair/pmu_tb_$(1).patch
	@mkdir -p $$(@D)
	new=$$@.new.$$$$$$$$; \
	patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $(REPAIR_BASE.$(1)) \
	    tests/repair/pmu_tb_$(1).patch > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(foreach lineage,a0 b1 d1,$(eval $(call repair_patch,$(lineage))))

# PARTITION FILES
PART_SYNTH_DIR := $(BUILD)/synth_pmu_part$(C0_SUFFIX)
PART_DIR := $(BUILD)/pmu_part$(PART_SUFFIX)
# The top's synthesis reads the A0 partition's placed slow view in both
# revisions, so that both lay out one top netlist.
A0_PART_LIB_SS := $(BUILD)/pmu_part/pmu_part_SS.lib
PART_NETLIST := $(PART_SYNTH_DIR)/pmu_part.v
PART_FLOORPLAN := $(PART_DIR)/floorplan.odb
PART_GLOBAL := $(PART_DIR)/global_place.odb
PART_PLACE := $(PART_DIR)/place.odb
PART_LEF := $(PART_DIR)/pmu_part.lef
PART_LIB_SS := $(PART_DIR)/pmu_part_SS.lib
PART_LIB_TT := $(PART_DIR)/pmu_part_TT.lib
PART_LIB_FF := $(PART_DIR)/pmu_part_FF.lib
PART_PLACE_NETLIST := $(PART_DIR)/place.v
PART_SHIFT_CHECK := $(PART_DIR)/place.shift.constraints.rpt
PART_EQUIV := $(PART_DIR)/equiv.rpt

PART_RTL := $(sort $(wildcard rtl/pmu_part*.sv rtl/pmu_fold_bank*.sv \
    rtl/pmu_secded_*.sv rtl/pmu_sram.sv rtl/pmu_clock_gate.sv))
PART_FUNC_SDC := constraints/pmu_part$(C0_SUFFIX).func.sdc
PART_SDC := $(PART_FUNC_SDC) constraints/pmu_part$(C0_SUFFIX).shift.sdc /opt/signoff/sdc.tcl
# Files that only one stage reads are listed with that stage.
STAGE_TCL := flow/common/check_mode.tcl flow/common/pins.tcl flow/common/eco.tcl \
    flow/common/views.tcl flow/common/spares.tcl
COMMON_TCL := $(filter-out $(STAGE_TCL),$(sort $(wildcard flow/common/*.tcl)))
PART_SETUP := $(COMMON_TCL) flow/pmu_part/setup.tcl $(PART_SDC)

# SIGNATURES
# A stage runs again only when the content of its inputs or its command
# changes. The signature beside its output holds both and is rewritten only
# on a change, so that make's time stamps follow content. Each make writes
# its own temporary copy, because the phases of make signoff may check one
# signature from two makes at once.
quote = '$(subst ','\'',$(1))'
define signature
@mkdir -p $(@D)
@new=$@.new.$$$$; { printf '%s\n' $(call quote,$(2)) $(call quote,$(TOOL_VERSIONS)); sha256sum $(1); } > $$new; \
    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: all synth-part floorplan-part global-place-part place-part abstract-part \
    check-shift-part equiv-part ci-part clean clean-part FORCE
FORCE:

all: abstract-part

# B1 reads the B0 partition as built and has no rules that could build it,
# so a stale B0 file stops a B1 make instead of being rebuilt with B1's
# settings. D1 reads the D0 partition the same way.
ifeq ($(filter b1 d1,$(REVISION)),)

# SYNTHESIS
# D0 reads C0's netlist as built and has no rule that could build it.
synth-part: $(PART_NETLIST)

ifneq ($(REVISION),d0)
PART_SYNTH_INPUTS := $(PART_RTL) $(PART_SDC) flow/common/kit.tcl tools/synth.tcl
PART_SYNTH := $(call synthesize,pmu_part,$(PART_SYNTH_DIR),$(PART_FUNC_SDC),$(PART_RTL))

$(PART_NETLIST).sum: $(PART_SYNTH_INPUTS) FORCE
	$(call signature,$(PART_SYNTH_INPUTS),$(PART_SYNTH))

$(PART_NETLIST): $(PART_NETLIST).sum
	@test -n "$(PART_RTL)" || { echo "no partition RTL in rtl/"; exit 1; }
	$(PART_SYNTH) 2>&1 | tee $(PART_SYNTH_DIR)/synth.log
endif

# FLOORPLAN
floorplan-part: $(PART_FLOORPLAN)

PART_FLOORPLAN_INPUTS := $(PART_NETLIST) $(PART_SETUP) flow/pmu_part/floorplan.tcl \
    flow/pmu_part/pdn.tcl flow/common/pins.tcl $(if $(LEVEL_SUFFIX),$(BUILD)/pmu_part/floorplan.def)
PART_FLOORPLAN_RUN := $(call layout,flow/pmu_part/floorplan.tcl)

$(PART_FLOORPLAN).sum: $(PART_FLOORPLAN_INPUTS) FORCE
	$(call signature,$(PART_FLOORPLAN_INPUTS),$(PART_FLOORPLAN_RUN))

$(PART_FLOORPLAN): $(PART_FLOORPLAN).sum
	$(PART_FLOORPLAN_RUN) 2>&1 | tee $(PART_DIR)/floorplan.log

# PLACEMENT
global-place-part: $(PART_GLOBAL)
place-part: $(PART_PLACE)

# B0 keeps the A0 chains; C0 and D0 stitch their own netlist afresh. D0
# adds its spare groups after global placement.
PART_GLOBAL_INPUTS := $(PART_FLOORPLAN) $(PART_SETUP) flow/pmu_part/global_place.tcl \
    $(if $(filter b0,$(REVISION)),$(BUILD)/pmu_part/scan_chains.txt) \
    $(if $(filter d0,$(REVISION)),flow/common/spares.tcl flow/pmu_part/spares.txt)
PART_GLOBAL_RUN := $(call layout,flow/pmu_part/global_place.tcl)

$(PART_GLOBAL).sum: $(PART_GLOBAL_INPUTS) FORCE
	$(call signature,$(PART_GLOBAL_INPUTS),$(PART_GLOBAL_RUN))

$(PART_GLOBAL): $(PART_GLOBAL).sum
	$(PART_GLOBAL_RUN) 2>&1 | tee $(PART_DIR)/global_place.log

PART_PLACE_INPUTS := $(PART_GLOBAL) $(PART_SETUP) flow/pmu_part/place.tcl \
    $(if $(C0_LIKE),flow/pmu_part/c0_groups.tcl) \
    $(if $(filter d0,$(REVISION)),flow/common/spares.tcl flow/pmu_part/spares.txt)
PART_PLACE_RUN := $(call layout,flow/pmu_part/place.tcl)

$(PART_PLACE).sum: $(PART_PLACE_INPUTS) FORCE
	$(call signature,$(PART_PLACE_INPUTS),$(PART_PLACE_RUN))

$(PART_PLACE): $(PART_PLACE).sum
	$(PART_PLACE_RUN) 2>&1 | tee $(PART_DIR)/place.log

$(PART_PLACE_NETLIST): $(PART_PLACE) ;

# SHIFT MODE
# The layout stages are checked against the functional constraints. The
# placed partition, with its chains stitched, is checked again in shift mode.
check-shift-part: $(PART_SHIFT_CHECK)

PART_SHIFT_INPUTS := $(PART_PLACE) $(PART_SETUP) flow/common/check_mode.tcl
PART_SHIFT_RUN := SETUP=flow/pmu_part/setup.tcl STAGE=place MODE=shift \
    $(call layout,flow/common/check_mode.tcl)

$(PART_SHIFT_CHECK).sum: $(PART_SHIFT_INPUTS) FORCE
	$(call signature,$(PART_SHIFT_INPUTS),$(PART_SHIFT_RUN))

$(PART_SHIFT_CHECK): $(PART_SHIFT_CHECK).sum
	$(PART_SHIFT_RUN) 2>&1 | tee $(PART_DIR)/check_shift.log

# EQUIVALENCE
# The placed netlist against the RTL, with scan held off. The scan outputs
# are tied low in the RTL and carry the chains in the netlist, so they are
# left out on both sides.
equiv-part: $(PART_EQUIV)

KIT_LIBS_SS := $(shell echo 'source flow/common/kit.tcl; puts [kit_libraries ss]' | tclsh 2>/dev/null)
KIT_TAP_CELL := $(shell echo 'source flow/common/kit.tcl; puts $$tap_cell' | tclsh 2>/dev/null)
PART_EQUIV_INPUTS := $(PART_RTL) $(PART_NETLIST) $(PART_PLACE_NETLIST) flow/common/kit.tcl \
    tools/equiv.py
PART_EQUIV_RUN := $(call prove,pmu_part,$(PART_DIR)/equiv,$(PART_EQUIV),$(PART_RTL),\
    $(KIT_LIBS_SS),$(PART_SYNTH_DIR)/stages,$(PART_PLACE_NETLIST),clk,scan_en=0,scan_out,\
    $(KIT_TAP_CELL))

$(PART_EQUIV).sum: $(PART_EQUIV_INPUTS) FORCE
	$(call signature,$(PART_EQUIV_INPUTS),$(PART_EQUIV_RUN) $(EQUIV_VERSION))

$(PART_EQUIV): $(PART_EQUIV).sum
	@test -n "$(KIT_LIBS_SS)" || { echo "no kit libraries from flow/common/kit.tcl"; exit 1; }
	$(PART_EQUIV_RUN) 2>&1 | tee $(PART_DIR)/equiv.log

# ABSTRACT
# The layout view and each timing view come from sessions of their own.
abstract-part: $(PART_LEF) $(PART_LIB_SS) $(PART_LIB_TT) $(PART_LIB_FF)

PART_ABSTRACT_INPUTS := $(PART_PLACE) $(PART_SETUP) flow/pmu_part/abstract.tcl flow/common/views.tcl
part_view = VIEW=$(1) $(call layout,flow/pmu_part/abstract.tcl)

$(PART_LEF).sum $(PART_LIB_SS).sum $(PART_LIB_TT).sum $(PART_LIB_FF).sum: $(PART_ABSTRACT_INPUTS) FORCE
	$(call signature,$(PART_ABSTRACT_INPUTS),$(call part_view,$(@F)))

$(PART_LEF): $(PART_LEF).sum
	$(call part_view,lef) 2>&1 | tee $(PART_DIR)/abstract_lef.log

$(PART_LIB_SS): $(PART_LIB_SS).sum
	$(call part_view,ss) 2>&1 | tee $(PART_DIR)/abstract_ss.log

$(PART_LIB_TT): $(PART_LIB_TT).sum
	$(call part_view,tt) 2>&1 | tee $(PART_DIR)/abstract_tt.log

$(PART_LIB_FF): $(PART_LIB_FF).sum
	$(call part_view,ff) 2>&1 | tee $(PART_DIR)/abstract_ff.log
endif

# B0 TARGETS
# A B0 stage reads A0 files that only an A0 run can make: the partition's
# pins come from the A0 floorplan, the top's pins from the A0 top floorplan,
# the scan chains from the A0 placements, and the top's synthesis reads the
# A0 partition's slow view.
ifeq ($(REVISION),a0)
B0_PART_FROM_A0 := $(BUILD)/pmu_part/floorplan.odb $(BUILD)/pmu_part/global_place.odb
B0_TOP_FROM_A0 := $(B0_PART_FROM_A0) $(BUILD)/pmu_top/floorplan.odb $(BUILD)/pmu_top/place.odb \
    $(BUILD)/synth_pmu_top/pmu_top.v
%-b0: FORCE
	$(MAKE) --no-print-directory REVISION=a0 $(if $(and $(findstring part,$*),$(if $(findstring top,$*),,1)),$(B0_PART_FROM_A0),$(B0_TOP_FROM_A0))
	$(MAKE) --no-print-directory REVISION=b0 $*

# A B1 target first builds the B0 files that B1 reads, and their A0 files.
%-b1: FORCE
	$(MAKE) --no-print-directory b1-start-b0
	$(MAKE) --no-print-directory REVISION=b1 $*

# C0 takes its pins and outlines from the A0 floorplans as B0 does, and its
# patched sources from B1.
C0_FROM_A0 := $(BUILD)/pmu_part/floorplan.odb $(BUILD)/pmu_top/floorplan.odb
%-c0: FORCE
	$(MAKE) --no-print-directory REVISION=a0 $(C0_FROM_A0) $(B1_SOURCES)
	$(MAKE) --no-print-directory REVISION=c0 $*

# D0 also reads C0's synthesized netlists. A partition target needs only
# the partition's, so that it can run beside the C0 top's synthesis, which
# reads the placed C0 partition.
D0_PART_FROM_C0 := $(BUILD)/synth_pmu_part_c0/pmu_part.v
D0_TOP_FROM_C0 := $(D0_PART_FROM_C0) $(BUILD)/synth_pmu_top_c0/pmu_top.v
%-d0: FORCE
	$(MAKE) --no-print-directory REVISION=a0 $(C0_FROM_A0) $(B1_SOURCES)
	$(MAKE) --no-print-directory REVISION=c0 $(if $(and $(findstring part,$*),$(if $(findstring top,$*),,1)),$(D0_PART_FROM_C0),$(D0_TOP_FROM_C0))
	$(MAKE) --no-print-directory REVISION=d0 $*

# A D1 target first builds the routed D0 top and partition that D1 reads,
# with the files before them, and the D1 sources.
%-d1: FORCE
	$(MAKE) --no-print-directory d1-start-d0 $(D1_SOURCES)
	$(MAKE) --no-print-directory REVISION=d1 $*
endif

# D1 STARTS FROM D0
# The routed D0 top with its spare list and chains, the D0 partition's views
# and stream, and the placed C0 partition's slow view, which D1's reference
# synthesis reads as C0's did.
ifeq ($(REVISION),d0)
.PHONY: d1-start
d1-start: $(BUILD)/pmu_top_d0/final.gds views-part gds-part $(BUILD)/pmu_part_c0/pmu_part_SS.lib
endif

# B1 STARTS FROM B0
# The routed B0 top ahead of its fill, with its parasitics and chains, the
# B0 partition's views and stream, and the final B0 top and its extraction,
# which the ECO report compares with B1.
ifeq ($(REVISION),b0)
.PHONY: b1-start
b1-start: $(BUILD)/pmu_top_b0/eco.odb $(BUILD)/pmu_top_b0/final.gds views-part gds-part \
    $(BUILD)/checks_b0/parasitics/pmu_top.ss.spef $(BUILD)/checks_b0/parasitics/pmu_top.tt.spef \
    $(BUILD)/checks_b0/parasitics/pmu_top.ff.spef
endif

# CLEAN
clean: clean-part

clean-part:
	rm -rf $(PART_DIR) $(PART_SYNTH_DIR)

# TOP AND PARTITION BACK END
# These rules may use BUILD, the PART_ files above, the calls of
# tools/tools.mk and the signature above, and may add their own targets to
# all and clean.
-include flow/pmu_top/rules.mk
-include flow/pmu_part/backend.mk
-include flow/sim.mk
-include flow/checks.mk
-include flow/pins.mk
-include flow/handoff.mk
-include flow/eco_report.mk
-include flow/spares.mk
-include flow/repair.mk
-include flow/ci.mk

# SIGN-OFF
# Every level of every revision from the sources to GDS, the sign-off command
# on each, the project's own checks on the routed layouts, and the hand-off
# views. The work goes in phases, and inside a phase the layouts and sign-off
# runs that do not depend on each other run side by side. Outside CI: a whole
# run of A0, B0 and B1 took about two hours with the whole machine.
SIGNOFF_DIR := $(BUILD)/signoff
PART_LEVEL := pmu_part$(PART_SUFFIX)
TOP_LEVEL := pmu_top$(LEVEL_SUFFIX)
OWN_CHECKS := flat-timing clock-report scan-shift-part scan-shift-top xprop-top check-floorplan \
    slvt-share reset-reach
A0_CHECKS := test-flat-timing test-xprop test-check-floorplan b0-outline test-compare-pins \
    test-handoff-sdc-check test-repairs test-reset-reach
B0_CHECKS := compare-pins
# B1 shares the B0 partition, whose own chains the top's shift run covers.
B1_CHECKS := $(filter-out scan-shift-part,$(OWN_CHECKS)) compare-pins eco-report test-eco-report
# The stages after placement may add SLVT cells, so C0's final layouts are
# counted too. Its hand-off SDC check needs its hand-off views and both
# sign-off runs.
C0_CHECKS := $(OWN_CHECKS) slvt-share-final compare-pins handoff-sdc-check
# D0 runs C0's checks, and the spare check on both final layouts with its
# failure cases.
D0_CHECKS := $(C0_CHECKS) check-spares test-check-spares
# D1 changes the top alone, on D0's partition, whose own chains the top's
# shift run covers. It adds the spare check with the used spares named, and
# the ECO report against D0 with its failure cases.
D1_CHECKS := $(filter-out scan-shift-part check-floorplan slvt-share,$(OWN_CHECKS)) slvt-share-final compare-pins \
    handoff-sdc-check check-spares test-check-spares eco-report test-eco-report

.PHONY: signoff signoff-part-full signoff-top-full layout-part layout-top own-checks \
    part-signoff-top-layout

layout-part: gds-part views-part
# B1's and D1's sign-off also read their reference netlist and patched
# sources.
layout-top: gds-top $(if $(filter b1,$(REVISION)),$(TOP_NETLIST) $(B1_SOURCES)) \
    $(if $(filter d1,$(REVISION)),$(TOP_NETLIST) $(D1_SOURCES))

signoff-part-full: layout-part $(BENCH_SOURCES)
	$(SIGNOFF) signoff/$(PART_LEVEL).toml --out $(SIGNOFF_DIR)/$(PART_LEVEL)

# C0's frozen check compares its pins with the routed B1 top, which a C0
# make cannot build.
signoff-top-full: layout-top $(BENCH_SOURCES) $(if $(filter c0,$(REVISION)),$(BUILD)/pmu_top_b1/final.def) \
    $(if $(filter d0,$(REVISION)),$(BUILD)/pmu_top_c0/final.def) \
    $(if $(filter d1,$(REVISION)),$(BUILD)/pmu_top_d0/final.def)
	$(SIGNOFF) signoff/$(TOP_LEVEL).toml --out $(SIGNOFF_DIR)/$(TOP_LEVEL)

own-checks: $(if $(filter d1,$(REVISION)),$(D1_CHECKS),$(if $(filter d0,$(REVISION)),$(D0_CHECKS),$(if $(filter c0,$(REVISION)),$(C0_CHECKS),\
    $(if $(filter b1,$(REVISION)),$(B1_CHECKS),$(OWN_CHECKS) $(if $(LEVEL_SUFFIX),$(B0_CHECKS),$(A0_CHECKS))))))

# The partition's sign-off beside the top's layout, in one make, since both
# read the partition's views.
part-signoff-top-layout: signoff-part-full layout-top

# A b0- target here runs its B0 target in a make of its own and skips the A0
# step of the -b0 rule, because an earlier phase has built what it reads from
# A0.
# B1 follows once the B0 top is laid out. The C0 partition follows the A0
# partition's floorplan, the C0 top the A0 top's, and C0's sign-off the
# routed B1 top. The D0 partition follows C0's partition synthesis, the D0
# top C0's top synthesis, and D0's top sign-off the routed C0 top. A top's
# sign-off needs its partition's to have passed (the levels check), so it
# runs in a later phase. A phase runs one job for each of its targets, at
# most two of them sign-off runs, since three beside a top layout and an own
# check ran out of the machine's 47 GB.
# The B1 sources are patched in the first phase, because the B1 and C0 tops
# read them side by side.
# The hand-offs and own checks of A0 to C0 run one after the other, since a
# revision's hand-off and its SDC check build the same files, and B1's own
# checks read the extraction that B0's build, so they follow both. D1 is
# laid out once the D0 top is, and signed off beside D0's top. D0's hand-off
# follows its top's sign-off, and D1's hand-off takes the partition's views
# from D0's and its ECO report the D0 top's own extraction, so it comes
# last.
b0_run = $(MAKE) --no-print-directory REVISION=b0 $(1)
b1_run = $(MAKE) --no-print-directory REVISION=b1 $(1)
c0_run = $(MAKE) --no-print-directory REVISION=c0 $(1)
d0_run = $(MAKE) --no-print-directory REVISION=d0 $(1)
d1_run = $(MAKE) --no-print-directory REVISION=d1 $(1)
signoff:
	$(MAKE) --no-print-directory layout-part bench-sources
	$(MAKE) --no-print-directory -k -j 3 signoff-part-full layout-top b0-layout-part
	$(MAKE) --no-print-directory -k -j 3 signoff-top-full b0-part-signoff-top-layout c0-layout-part
	$(MAKE) --no-print-directory -k -j 5 b0-signoff-top-full own-checks b1-layout-top c0-layout-top \
	    d0-layout-part
	$(MAKE) --no-print-directory -k -j 3 b1-signoff-top-full c0-signoff-part-full d0-layout-top
	$(MAKE) --no-print-directory -k -j 4 c0-signoff-top-full d0-signoff-part-full b0-own-checks d1-layout-top
	$(MAKE) --no-print-directory -k -j 3 d0-signoff-top-full d1-signoff-top-full handoffs-a0-c0
	$(MAKE) --no-print-directory -k -j 2 b1-own-checks d0-handoff-checks
	$(MAKE) --no-print-directory -k d1-handoff-checks

.PHONY: handoffs-a0-c0 handoff-checks
# Each of these makes runs its targets one at a time (-j 1), since it would
# otherwise take job slots from the phase's -j 2.
handoffs-a0-c0:
	$(MAKE) --no-print-directory -j 1 -k handoff b0-handoff b1-handoff handoff-sdc-check \
	    b0-handoff-sdc-check b1-handoff-sdc-check c0-handoff c0-own-checks

handoff-checks:
	$(MAKE) --no-print-directory -j 1 -k handoff own-checks

b0-%: FORCE
	$(call b0_run,$*)

b1-%: FORCE
	$(call b1_run,$*)

c0-%: FORCE
	$(call c0_run,$*)

d0-%: FORCE
	$(call d0_run,$*)

d1-%: FORCE
	$(call d1_run,$*)
