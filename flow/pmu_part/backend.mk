# PARTITION BACK END FILES
PART_CTS := $(PART_DIR)/cts.odb
PART_ROUTE := $(PART_DIR)/route.odb
PART_ECO := $(PART_DIR)/eco.odb
PART_FINAL := $(PART_DIR)/final.odb
PART_GDS := $(PART_DIR)/final.gds
PART_ROUTED_DIR := $(PART_DIR)/routed
PART_ROUTED_LEF := $(PART_ROUTED_DIR)/pmu_part.lef
PART_ROUTED_LIBS := $(foreach corner,SS TT FF,$(PART_ROUTED_DIR)/pmu_part_$(corner).lib)

PYTHON_EXE ?= python3
KIT_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts-part route-part eco-part finish-part gds-part views-part

ifeq ($(filter b1 d1,$(REVISION)),)

# CLOCK TREE
cts-part: $(PART_CTS)

PART_CTS_INPUTS := $(PART_PLACE) $(PART_SETUP) flow/pmu_part/cts.tcl
PART_CTS_RUN := $(call layout,flow/pmu_part/cts.tcl)

$(PART_CTS).sum: $(PART_CTS_INPUTS) FORCE
	$(call signature,$(PART_CTS_INPUTS),$(PART_CTS_RUN))

$(PART_CTS): $(PART_CTS).sum
	$(PART_CTS_RUN) 2>&1 | tee $(PART_DIR)/cts.log

# ROUTING
route-part: $(PART_ROUTE)

PART_ROUTE_INPUTS := $(PART_CTS) $(PART_SETUP) flow/pmu_part/route.tcl
PART_ROUTE_RUN := $(call layout,flow/pmu_part/route.tcl)

$(PART_ROUTE).sum: $(PART_ROUTE_INPUTS) FORCE
	$(call signature,$(PART_ROUTE_INPUTS),$(PART_ROUTE_RUN))

$(PART_ROUTE): $(PART_ROUTE).sum
	$(PART_ROUTE_RUN) 2>&1 | tee $(PART_DIR)/route.log

# ECO
# The last violations of the routed partition are repaired in place, and a
# layout without any passes through unchanged. PART_ECO_HOLD_MARGIN, in ps,
# takes the place of the hold margin that eco.tcl sets.
eco-part: $(PART_ECO)

PART_ECO_HOLD_MARGIN ?=
PART_ECO_INPUTS := $(PART_ROUTE) $(PART_DIR)/route.spef $(PART_SETUP) flow/common/eco.tcl \
    flow/pmu_part/eco.tcl
PART_ECO_RUN := ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN) $(call layout,flow/pmu_part/eco.tcl)

$(PART_DIR)/route.spef: $(PART_ROUTE) ;

$(PART_ECO).sum: $(PART_ECO_INPUTS) FORCE
	$(call signature,$(PART_ECO_INPUTS),$(PART_ECO_RUN))

$(PART_ECO): $(PART_ECO).sum
	$(PART_ECO_RUN) 2>&1 | tee $(PART_DIR)/eco.log

# FILL, FINAL DATABASE AND NETLIST
finish-part: $(PART_FINAL)

PART_FINAL_INPUTS := $(PART_ECO) $(PART_SETUP) flow/pmu_part/finish.tcl
PART_FINAL_RUN := $(call layout,flow/pmu_part/finish.tcl)

$(PART_FINAL).sum: $(PART_FINAL_INPUTS) FORCE
	$(call signature,$(PART_FINAL_INPUTS),$(PART_FINAL_RUN))

$(PART_FINAL): $(PART_FINAL).sum
	$(PART_FINAL_RUN) 2>&1 | tee $(PART_DIR)/finish.log

# GDS
# The SRAM has no layout in the kit, so it stays an empty cell of its own
# name, which sign-off takes as a black box.
gds-part: $(PART_GDS)

# C0 and D0 also use SLVT cells.
PART_STREAM_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(if $(C0_LIKE),$(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
    $(KIT_DIR)/lef/fakeram7_64x28.lef
PART_STREAM_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
    $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
    $(if $(C0_LIKE),$(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)
PART_GDS_INPUTS := $(PART_FINAL) scripts/stream_gds.py $(KIT_DIR)/KLayout/asap7.lyt \
    $(PART_STREAM_LEFS) $(PART_STREAM_GDS)
PART_GDS_RUN := $(PYTHON_EXE) scripts/stream_gds.py --def $(PART_DIR)/final.def \
    --technology $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PART_STREAM_LEFS)) \
    $(addprefix --gds ,$(PART_STREAM_GDS)) --allow-empty 'fakeram7_*' --out $(PART_GDS)

$(PART_GDS).sum: $(PART_GDS_INPUTS) FORCE
	$(call signature,$(PART_GDS_INPUTS),$(PART_GDS_RUN))

$(PART_GDS): $(PART_GDS).sum
	$(PART_GDS_RUN) 2>&1 | tee $(PART_DIR)/stream.log

# ROUTED VIEWS
# As for the placed views, each view comes from a session of its own.
views-part: $(PART_ROUTED_LEF) $(PART_ROUTED_LIBS)

PART_VIEWS_INPUTS := $(PART_FINAL) $(PART_SETUP) flow/pmu_part/views.tcl flow/common/views.tcl
routed_view = VIEW=$(1) $(call layout,flow/pmu_part/views.tcl)

$(PART_ROUTED_LEF).sum $(addsuffix .sum,$(PART_ROUTED_LIBS)): $(PART_VIEWS_INPUTS) FORCE
	$(call signature,$(PART_VIEWS_INPUTS),$(call routed_view,$(@F)))

$(PART_ROUTED_LEF): $(PART_ROUTED_LEF).sum
	$(call routed_view,lef) 2>&1 | tee $(PART_ROUTED_DIR)/lef.log

$(PART_ROUTED_DIR)/pmu_part_%.lib: $(PART_ROUTED_DIR)/pmu_part_%.lib.sum
	$(call routed_view,$(subst S,s,$(subst T,t,$(subst F,f,$*)))) 2>&1 | tee $(PART_ROUTED_DIR)/$*.log
endif
