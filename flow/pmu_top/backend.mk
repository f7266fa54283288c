# TOP BACK END FILES
TOP_CTS := $(TOP_DIR)/cts.odb
TOP_ROUTE := $(TOP_DIR)/route.odb
TOP_ECO := $(TOP_DIR)/eco.odb
TOP_FINAL := $(TOP_DIR)/final.odb
TOP_GDS := $(TOP_DIR)/final.gds
TOP_PICTURE := $(TOP_DIR)/final.png
PART_PICTURE := $(PART_DIR)/final.png
PART_FINAL_GDS := $(PART_DIR)/final.gds

PYTHON_EXE ?= python3
KIT_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts-top route-top eco-top finish-top gds-top picture-top picture-part doc-pictures

# CLOCK TREE
cts-top: $(TOP_CTS)

TOP_CTS_INPUTS := $(TOP_PLACE) $(TOP_SETUP) flow/pmu_top/cts.tcl \
    $(if $(C0_LIKE),flow/pmu_top/place_c0.tcl flow/pmu_top/c0_groups.tcl)
TOP_CTS_RUN := $(call layout,flow/pmu_top/cts.tcl)

$(TOP_CTS).sum: $(TOP_CTS_INPUTS) FORCE
	$(call signature,$(TOP_CTS_INPUTS),$(TOP_CTS_RUN))

$(TOP_CTS): $(TOP_CTS).sum
	$(TOP_CTS_RUN) 2>&1 | tee $(TOP_DIR)/cts.log

# ROUTING
route-top: $(TOP_ROUTE)

TOP_ROUTE_INPUTS := $(TOP_CTS) $(TOP_SETUP) flow/pmu_top/route.tcl
TOP_ROUTE_RUN := $(call layout,flow/pmu_top/route.tcl)

$(TOP_ROUTE).sum: $(TOP_ROUTE_INPUTS) FORCE
	$(call signature,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_RUN))

$(TOP_ROUTE): $(TOP_ROUTE).sum
	$(TOP_ROUTE_RUN) 2>&1 | tee $(TOP_DIR)/route.log

# ECO
# The last violations of the routed top are repaired in place, and a layout
# without any passes through unchanged. TOP_ECO_HOLD_MARGIN, in ps, takes the
# place of the hold margin that eco.tcl sets.
eco-top: $(TOP_ECO)

TOP_ECO_HOLD_MARGIN ?=
TOP_ECO_INPUTS := $(TOP_ROUTE) $(TOP_DIR)/route.spef $(TOP_SETUP) flow/common/eco.tcl \
    flow/pmu_top/eco.tcl
TOP_ECO_RUN := ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(call layout,flow/pmu_top/eco.tcl)

$(TOP_DIR)/route.spef: $(TOP_ROUTE) ;

# B1 is the functional ECO in eco/b1 on the routed B0 top ahead of its fill,
# which it reads with that stage's parasitics and chain list. The B0 files
# have no rule here, so they must be built first (the -b1 targets do that).
ifeq ($(REVISION),b1)
B1_START_DIR := $(BUILD)/pmu_top_b0
TOP_ECO_INPUTS := $(B1_START_DIR)/eco.odb $(B1_START_DIR)/eco.spef $(B1_START_DIR)/scan_chains.txt \
    $(TOP_SETUP) flow/common/eco.tcl $(sort $(wildcard eco/b1/*.tcl))
TOP_ECO_RUN := $(call layout,eco/b1/eco.tcl)

$(TOP_DIR)/scan_chains.txt: $(TOP_ECO) ;
endif

# C0 and D0 add a pass in shift mode after the functional one, for the hold
# of the scan inputs into the partitions.
ifneq ($(C0_LIKE),)
TOP_ECO_INPUTS += flow/pmu_top/eco_shift.tcl constraints/pmu_top.shift.sdc
TOP_ECO_RUN := { $(TOP_ECO_RUN) && $(call layout,flow/pmu_top/eco_shift.tcl); }
endif

$(TOP_ECO).sum: $(TOP_ECO_INPUTS) FORCE
	$(call signature,$(TOP_ECO_INPUTS),$(TOP_ECO_RUN))

$(TOP_ECO): $(TOP_ECO).sum
	$(TOP_ECO_RUN) 2>&1 | tee $(TOP_DIR)/eco.log

# FILL, FINAL DATABASE AND NETLIST
finish-top: $(TOP_FINAL)

TOP_FINAL_INPUTS := $(TOP_ECO) $(TOP_SETUP) flow/pmu_top/finish.tcl
TOP_FINAL_RUN := $(call layout,flow/pmu_top/finish.tcl)

# D1 is the metal-only ECO in eco/d1 on the final D0 top: the patch on D0's
# spares, the changed nets routed with every other net held, their wires put
# into the patched DEF, and the final database read from it. The chains are
# D0's. The D0 files have no rule here, so they must be built first (the -d1
# targets do that).
ifeq ($(REVISION),d1)
D1_START_DIR := $(BUILD)/pmu_top_d0
TOP_FINAL_INPUTS := $(D1_START_DIR)/final.odb $(D1_START_DIR)/spares.tsv $(D1_START_DIR)/scan_chains.txt \
    $(TOP_SETUP) flow/common/eco.tcl flow/common/spares.tcl flow/pmu_top/spares.txt eco/b1/queries.tcl \
    $(addprefix eco/d1/,procs.tcl patch.tcl route.tcl splice.py finish.tcl)
TOP_FINAL_RUN := { $(call layout,eco/d1/patch.tcl) && $(call layout,eco/d1/route.tcl) && \
    python3 eco/d1/splice.py --patched $(TOP_DIR)/patch.def --routed $(TOP_DIR)/route.def \
        --changed $(TOP_DIR)/changed_nets.txt --out $(TOP_DIR)/splice.def && \
    $(call layout,eco/d1/finish.tcl) && cp $(D1_START_DIR)/scan_chains.txt $(TOP_DIR)/scan_chains.txt; }

$(TOP_DIR)/scan_chains.txt: $(TOP_FINAL) ;
endif

$(TOP_FINAL).sum: $(TOP_FINAL_INPUTS) FORCE
	$(call signature,$(TOP_FINAL_INPUTS),$(TOP_FINAL_RUN))

$(TOP_FINAL): $(TOP_FINAL).sum
	$(TOP_FINAL_RUN) 2>&1 | tee $(TOP_DIR)/finish.log

# GDS
# The partitions come in as the partition's own stream, placed cells and
# all, and the SRAMs inside them stay empty cells as in that stream.
gds-top: $(TOP_GDS)

TOP_STREAM_LEFS := $(KIT_LEFS) $(TOP_PART_LEF)
TOP_STREAM_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
    $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
    $(if $(C0_LIKE),$(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)
TOP_GDS_INPUTS := $(TOP_FINAL) $(PART_FINAL_GDS) scripts/stream_gds.py $(KIT_DIR)/KLayout/asap7.lyt \
    $(TOP_STREAM_LEFS) $(TOP_STREAM_GDS)
TOP_GDS_RUN := $(PYTHON_EXE) scripts/stream_gds.py --def $(TOP_DIR)/final.def \
    --technology $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_STREAM_LEFS)) \
    $(addprefix --gds ,$(TOP_STREAM_GDS)) --block $(PART_FINAL_GDS) --allow-empty 'fakeram7_*' \
    --out $(TOP_GDS)

$(TOP_GDS).sum: $(TOP_GDS_INPUTS) FORCE
	$(call signature,$(TOP_GDS_INPUTS),$(TOP_GDS_RUN))

$(TOP_GDS): $(TOP_GDS).sum
	$(TOP_GDS_RUN) 2>&1 | tee $(TOP_DIR)/stream.log

# PICTURES
# OpenROAD draws the final DEF without a display.
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$(3) \
    openroad -no_init -no_splash -exit scripts/save_picture.tcl

picture-top: $(TOP_PICTURE)
picture-part: $(PART_PICTURE)

$(TOP_PICTURE): $(TOP_FINAL) scripts/save_picture.tcl
	$(call picture,$(TOP_STREAM_LEFS),$(TOP_DIR)/final.def,$@) 2>&1 | tee $(TOP_DIR)/picture.log

$(PART_PICTURE): $(PART_DIR)/final.odb scripts/save_picture.tcl
	$(call picture,$(KIT_LEFS),$(PART_DIR)/final.def,$@) 2>&1 | tee $(PART_DIR)/picture.log

# PICTURES FOR THE DOCUMENTS
# Small copies of both layouts, committed under doc/images.
doc-pictures: $(TOP_FINAL) $(PART_DIR)/final.odb scripts/save_picture.tcl
	mkdir -p doc/images
	PICTURE_WIDTH=1000 $(call picture,$(TOP_STREAM_LEFS),$(TOP_DIR)/final.def,doc/images/pmu_top$(LEVEL_SUFFIX).png)
	PICTURE_WIDTH=600 $(call picture,$(KIT_LEFS),$(PART_DIR)/final.def,doc/images/pmu_part$(PART_SUFFIX).png)

# D0's partition with its spare groups marked, gate groups in one colour and
# flop groups in another.
.PHONY: doc-spare-picture
doc-spare-picture: $(PART_DIR)/final.odb scripts/spare_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(PART_DIR)/final.def \
	    PICTURE_PNG=doc/images/pmu_part$(PART_SUFFIX)_spares.png PICTURE_WIDTH=800 \
	    openroad -gui -no_init -no_splash -exit scripts/spare_picture.tcl
