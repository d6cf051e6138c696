# ------------------------------------------------------------------------------
# flow.mk : layout stages, views and pictures of both levels
# ------------------------------------------------------------------------------

PNR_DIR        := $(BUILD)/pnr
CHANNEL_DIR    := $(PNR_DIR)/psb_channel
TOP_DIR        := $(PNR_DIR)/psb_top
CHANNEL_VIEWS  := $(CHANNEL_DIR)/views

CHANNEL_NETLIST ?= $(BUILD)/syn/psb_channel/synth.v
TOP_NETLIST     ?= $(BUILD)/syn/psb_top/synth.v
CHANNEL_SDC     ?= constraints/psb_channel/func.sdc
CHANNEL_SHIFT   ?= constraints/psb_channel/shift.sdc
TOP_SDC         ?= constraints/psb_top/func.sdc

COMMON_TCL  := $(wildcard flow/common/*.tcl)
CHANNEL_TCL := flow/psb_channel/setup.tcl $(COMMON_TCL)
TOP_TCL     := flow/psb_top/setup.tcl $(COMMON_TCL)

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# $(call run_stage,design,script,netlist,sdc,log[,shift sdc])
define run_stage
	@mkdir -p $(PNR_DIR)/$(1)/logs
	@echo "[$(1)] $(notdir $(basename $(2)))"
	@RESULTS=$(PNR_DIR)/$(1) NETLIST=$(3) SDC=$(4) SHIFT_SDC=$(6) THREADS=$(THREADS) \
	    CHANNEL_VIEWS=$(CHANNEL_VIEWS) \
	    $(PNR) -exit $(2) > $(PNR_DIR)/$(1)/logs/$(5).log 2>&1 \
	    || { rm -f $@; tail -n 30 $(PNR_DIR)/$(1)/logs/$(5).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Channel partition
# ------------------------------------------------------------------------------

$(CHANNEL_DIR)/1_floorplan.odb: flow/psb_channel/floorplan.tcl $(CHANNEL_TCL) $(CHANNEL_NETLIST) $(CHANNEL_SDC)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),1_floorplan)

$(CHANNEL_DIR)/2_scan.odb: flow/psb_channel/scan_swap.tcl $(CHANNEL_DIR)/1_floorplan.odb $(CHANNEL_TCL) $(CHANNEL_SDC)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),2_scan)

$(CHANNEL_DIR)/3_pdn.odb: flow/psb_channel/pdn.tcl $(CHANNEL_DIR)/2_scan.odb $(CHANNEL_TCL) $(CHANNEL_SDC)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),3_pdn)

$(CHANNEL_DIR)/4_place.odb: flow/psb_channel/place.tcl $(CHANNEL_DIR)/3_pdn.odb $(CHANNEL_TCL) $(CHANNEL_SDC)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),4_place)

$(CHANNEL_DIR)/5_cts.odb: flow/psb_channel/cts.tcl $(CHANNEL_DIR)/4_place.odb $(CHANNEL_TCL) $(CHANNEL_SDC) $(CHANNEL_SHIFT)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),5_cts,$(CHANNEL_SHIFT))

$(CHANNEL_DIR)/6_groute.odb: flow/psb_channel/groute.tcl $(CHANNEL_DIR)/5_cts.odb $(CHANNEL_TCL) $(CHANNEL_SDC) $(CHANNEL_SHIFT)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),6_groute,$(CHANNEL_SHIFT))

$(CHANNEL_DIR)/7_route.odb: flow/psb_channel/route.tcl $(CHANNEL_DIR)/6_groute.odb $(CHANNEL_TCL) $(CHANNEL_SDC)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),7_route)

$(CHANNEL_DIR)/8_final.odb: flow/psb_channel/final.tcl $(CHANNEL_DIR)/7_route.odb $(CHANNEL_TCL) $(CHANNEL_SDC)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),8_final)

# KLayout streams the final DEF with the platform's layer map.
PYTHON_EXE ?= python3
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7

$(CHANNEL_DIR)/final.gds: $(CHANNEL_DIR)/8_final.odb flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	                        --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --def $(CHANNEL_DIR)/final.def --top psb_channel $@ > $(CHANNEL_DIR)/logs/8_gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(CHANNEL_DIR)/logs/8_gds.log; exit 1; }

# Views of the routed partition for the top's sign-off, one corner a session
$(CHANNEL_DIR)/psb_channel_slow.lib:    export VIEW_CORNER = SS
$(CHANNEL_DIR)/psb_channel_typical.lib: export VIEW_CORNER = TT
$(CHANNEL_DIR)/psb_channel_fast.lib:    export VIEW_CORNER = FF

$(CHANNEL_DIR)/psb_channel_%.lib: flow/psb_channel/views.tcl $(CHANNEL_DIR)/8_final.odb $(CHANNEL_TCL) $(CHANNEL_SDC)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),9_views_$*)

$(CHANNEL_DIR)/psb_channel.lef: $(CHANNEL_DIR)/psb_channel_slow.lib

# Early abstract of the placed partition, so that the top can start
$(CHANNEL_VIEWS)/psb_channel.lef: flow/psb_channel/abstract.tcl $(CHANNEL_DIR)/4_place.odb $(CHANNEL_TCL) $(CHANNEL_SDC)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),5_abstract)

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

# The top reads the partition's final views, a Liberty file for each corner.
# PARTITION_VIEWS may name a copy of them, so that the top can go on while
# the partition is rebuilt.
PARTITION_VIEWS ?= $(CHANNEL_DIR)
TOP_SHIFT       ?= constraints/psb_top/shift.sdc
TOP_THREADS     ?= 6
TOP_VIEW_FILES  := $(PARTITION_VIEWS)/psb_channel.lef \
                   $(foreach role,slow fast,$(PARTITION_VIEWS)/psb_channel_$(role).lib)
export PARTITION_VIEWS

$(TOP_DIR)/%.odb: THREADS = $(TOP_THREADS)

$(TOP_DIR)/1_floorplan.odb: flow/psb_top/floorplan.tcl $(TOP_TCL) $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEW_FILES)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),1_floorplan)

$(TOP_DIR)/2_scan.odb: flow/psb_top/scan_swap.tcl $(TOP_DIR)/1_floorplan.odb $(TOP_TCL) $(TOP_SDC)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),2_scan)

$(TOP_DIR)/3_pdn.odb: flow/psb_top/pdn.tcl $(TOP_DIR)/2_scan.odb $(TOP_TCL) $(TOP_SDC)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),3_pdn)

$(TOP_DIR)/4_place.odb: flow/psb_top/place.tcl $(TOP_DIR)/3_pdn.odb $(TOP_TCL) $(TOP_SDC)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),4_place)

$(TOP_DIR)/5_cts.odb: flow/psb_top/cts.tcl $(TOP_DIR)/4_place.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),5_cts,$(TOP_SHIFT))

$(TOP_DIR)/6_groute.odb: flow/psb_top/groute.tcl $(TOP_DIR)/5_cts.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),6_groute,$(TOP_SHIFT))

$(TOP_DIR)/7_route.odb: flow/psb_top/route.tcl $(TOP_DIR)/6_groute.odb $(TOP_TCL) $(TOP_SDC)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_route)

$(TOP_DIR)/7_eco.odb: flow/psb_top/eco.tcl flow/psb_top/upsize.tcl $(TOP_DIR)/7_route.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_eco,$(TOP_SHIFT))

$(TOP_DIR)/8_final.odb: flow/psb_top/final.tcl $(TOP_DIR)/7_eco.odb $(TOP_TCL) $(TOP_SDC)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),8_final)

# The partitions come in from their own GDS. The staging SRAM has no layout
# in the platform and stays an empty cell, as at sign-off.
$(TOP_DIR)/final.gds: $(TOP_DIR)/8_final.odb $(PARTITION_VIEWS)/final.gds flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	                        --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --lef $(ASAP7_DIR)/lef/fakeram_256x64.lef --lef $(PARTITION_VIEWS)/psb_channel.lef \
	    --gds $(PARTITION_VIEWS)/final.gds --allow-empty fakeram_256x64 \
	    --def $(TOP_DIR)/final.def --top psb_top $@ > $(TOP_DIR)/logs/8_gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(TOP_DIR)/logs/8_gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

# The router draws no pictures, so OpenROAD renders the stage DEF.
OPENROAD    ?= openroad
IMAGE_WIDTH ?= 1600

$(CHANNEL_DIR)/4_place.png: $(CHANNEL_DIR)/4_place.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CHANNEL_DIR)/4_place.def IMAGE_PNG=$@ \
	    IMAGE_LEFS= IMAGE_GRID=0 IMAGE_WIDTH=$(IMAGE_WIDTH) \
	    $(OPENROAD) -exit flow/common/image.tcl > $(CHANNEL_DIR)/logs/image.log 2>&1

$(TOP_DIR)/4_place.png: $(TOP_DIR)/4_place.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_DIR)/4_place.def IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/psb_channel.lef" \
	    IMAGE_GRID=0 IMAGE_WIDTH=$(IMAGE_WIDTH) \
	    $(OPENROAD) -exit flow/common/image.tcl > $(TOP_DIR)/logs/image.log 2>&1

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: floorplan-psb_channel place-psb_channel cts-psb_channel route-psb_channel
.PHONY: final-psb_channel views-psb_channel abstract-psb_channel
.PHONY: floorplan-psb_top place-psb_top cts-psb_top route-psb_top final-psb_top
.PHONY: place check-floorplan images

floorplan-psb_channel: $(CHANNEL_DIR)/3_pdn.odb
place-psb_channel:     $(CHANNEL_DIR)/4_place.odb
cts-psb_channel:       $(CHANNEL_DIR)/5_cts.odb
route-psb_channel:     $(CHANNEL_DIR)/7_route.odb
final-psb_channel:     $(CHANNEL_DIR)/final.gds
views-psb_channel:     $(foreach role,slow typical fast,$(CHANNEL_DIR)/psb_channel_$(role).lib)
abstract-psb_channel:  $(CHANNEL_VIEWS)/psb_channel.lef
floorplan-psb_top:     $(TOP_DIR)/3_pdn.odb
place-psb_top:         $(TOP_DIR)/4_place.odb
cts-psb_top:           $(TOP_DIR)/5_cts.odb
route-psb_top:         $(TOP_DIR)/7_route.odb
final-psb_top:         $(TOP_DIR)/final.gds
place:                 place-psb_channel place-psb_top
images:                $(CHANNEL_DIR)/4_place.png $(TOP_DIR)/4_place.png

check-floorplan: place
	python3 scripts/check_floorplan.py --build $(PNR_DIR) psb_channel psb_top
