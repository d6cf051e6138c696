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
TOP_TCL     := flow/psb_top/setup.tcl $(COMMON_TCL) $(wildcard tools/hooks/*.tcl)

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

# Views of the routed partition for the top's sign-off, one corner and one
# mode a session
CHANNEL_ROLES      := slow typical fast
CHANNEL_FUNC_LIBS  := $(foreach role,$(CHANNEL_ROLES),$(CHANNEL_DIR)/psb_channel_$(role).lib)
CHANNEL_SHIFT_LIBS := $(foreach role,$(CHANNEL_ROLES),$(CHANNEL_DIR)/psb_channel_shift_$(role).lib)

$(CHANNEL_DIR)/psb_channel_slow.lib    $(CHANNEL_DIR)/psb_channel_shift_slow.lib:    export VIEW_CORNER = SS
$(CHANNEL_DIR)/psb_channel_typical.lib $(CHANNEL_DIR)/psb_channel_shift_typical.lib: export VIEW_CORNER = TT
$(CHANNEL_DIR)/psb_channel_fast.lib    $(CHANNEL_DIR)/psb_channel_shift_fast.lib:    export VIEW_CORNER = FF
$(CHANNEL_FUNC_LIBS):  export VIEW_MODE = func
$(CHANNEL_SHIFT_LIBS): export VIEW_MODE = shift

# The shift views show the partition's clock multiplexers selecting scan_clk,
# which the top needs to time its shift mode.
$(CHANNEL_FUNC_LIBS): $(CHANNEL_DIR)/psb_channel_%.lib: flow/psb_channel/views.tcl $(CHANNEL_DIR)/8_final.odb $(CHANNEL_TCL) $(CHANNEL_SDC)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SDC),9_views_$*)

$(CHANNEL_SHIFT_LIBS): $(CHANNEL_DIR)/psb_channel_shift_%.lib: flow/psb_channel/views.tcl $(CHANNEL_DIR)/8_final.odb $(CHANNEL_TCL) $(CHANNEL_SHIFT)
	$(call run_stage,psb_channel,$<,$(CHANNEL_NETLIST),$(CHANNEL_SHIFT),9_views_shift_$*)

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
TOP_THREADS     ?= 12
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

$(TOP_DIR)/5_1_trunk.odb: flow/psb_top/clock_trunk.tcl $(TOP_DIR)/4_place.odb $(TOP_TCL) $(TOP_SDC)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),5_1_trunk)

$(TOP_DIR)/5_cts.odb: flow/psb_top/cts.tcl flow/psb_top/clock_match.tcl $(TOP_DIR)/5_1_trunk.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),5_cts,$(TOP_SHIFT))

$(TOP_DIR)/6_groute.odb: flow/psb_top/groute.tcl $(TOP_DIR)/5_cts.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),6_groute,$(TOP_SHIFT))

$(TOP_DIR)/7_route.odb: flow/psb_top/route.tcl $(TOP_DIR)/6_groute.odb $(TOP_TCL) $(TOP_SDC)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_route)

# core_clk arrivals matched on the routed and extracted tree
$(TOP_DIR)/7_clock.odb: flow/psb_top/clock_balance.tcl flow/psb_top/clock_match.tcl flow/psb_top/eco_common.tcl $(TOP_DIR)/7_route.odb $(TOP_TCL) $(TOP_SDC)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_clock)

$(TOP_DIR)/7_eco.odb: flow/psb_top/eco.tcl flow/psb_top/eco_common.tcl flow/psb_top/upsize.tcl flow/psb_top/port_clock.tcl $(TOP_DIR)/7_clock.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_eco,$(TOP_SHIFT))

# Shift hold with the partition's shift views, in a session of its own
$(TOP_DIR)/7_eco_shift.odb: flow/psb_top/eco_shift.tcl flow/psb_top/eco_common.tcl flow/psb_top/write_lanes.tcl $(TOP_DIR)/7_eco.odb $(TOP_TCL) $(TOP_SHIFT) \
                            $(foreach role,slow fast,$(PARTITION_VIEWS)/psb_channel_shift_$(role).lib)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_eco_shift,$(TOP_SHIFT))

# Last functional repair after the shift session
$(TOP_DIR)/7_eco_close.odb: flow/psb_top/eco_close.tcl flow/psb_top/free_spot.tcl flow/psb_top/eco_common.tcl flow/psb_top/write_lanes.tcl flow/psb_top/upsize.tcl flow/psb_top/port_clock.tcl $(TOP_DIR)/7_eco_shift.odb \
                            $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_eco_close,$(TOP_SHIFT))

# Markers over the whole die, found by the open-source checker, mended by
# routing their nets again
$(TOP_DIR)/7_route_fix.odb: flow/psb_top/route_fix.tcl flow/psb_top/route_common.tcl flow/psb_top/route_check.tcl flow/psb_top/eco_common.tcl \
                            $(TOP_DIR)/7_eco_close.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_route_fix,$(TOP_SHIFT))

# The last markers, mended with the obstructions held over all passes
$(TOP_DIR)/7_route_mend.odb: flow/psb_top/route_mend.tcl flow/psb_top/route_common.tcl flow/psb_top/route_check.tcl \
                             flow/psb_top/eco_common.tcl $(TOP_DIR)/7_route_fix.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_route_mend,$(TOP_SHIFT))

# Clock-pin slew and port-register skew mended on the routed tree
$(TOP_DIR)/7_clock_eco.odb: flow/psb_top/clock_eco.tcl flow/psb_top/free_spot.tcl flow/psb_top/port_clock.tcl flow/psb_top/write_lanes.tcl flow/psb_top/upsize.tcl flow/psb_top/route_common.tcl flow/psb_top/route_check.tcl \
                            flow/psb_top/eco_common.tcl $(TOP_DIR)/7_route_mend.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_clock_eco,$(TOP_SHIFT))

# Markers that the clock ECO leaves, mended as the route mend stage does
$(TOP_DIR)/7_clock_mend.odb: flow/psb_top/clock_mend.tcl flow/psb_top/route_mend.tcl flow/psb_top/route_common.tcl flow/psb_top/route_check.tcl \
                             flow/psb_top/eco_common.tcl $(TOP_DIR)/7_clock_eco.odb $(TOP_TCL) $(TOP_SDC) $(TOP_SHIFT)
	$(call run_stage,psb_top,$<,$(TOP_NETLIST),$(TOP_SDC),7_clock_mend,$(TOP_SHIFT))

$(TOP_DIR)/8_final.odb: flow/psb_top/final.tcl $(TOP_DIR)/7_clock_mend.odb $(TOP_TCL) $(TOP_SDC)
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
export OPENROAD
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
# Hand-off views
# ------------------------------------------------------------------------------

# Views of both routed levels for chip integration, built from the final
# databases into one folder. Logs, read-back reports and work files stand in
# its logs folder. CHANNEL_SHIFT_VIEWS lists the partition's shift views, one
# for each corner that has one.
HANDOFF_DIR         ?= $(BUILD)/handoff
HANDOFF_THREADS     ?= 1
HANDOFF_LOGS        := $(HANDOFF_DIR)/logs
HANDOFF_CHANNEL     := $(HANDOFF_DIR)/psb_channel
HANDOFF_TOP         := $(HANDOFF_DIR)/psb_top
HANDOFF_ROLES       := slow typical fast
CHANNEL_SHIFT_VIEWS ?= $(wildcard $(CHANNEL_DIR)/psb_channel_shift_*.lib $(CHANNEL_DIR)/psb_channel_*_shift.lib)
SRAM_VIEW           := $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

role_corner        = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
channel_shift_view = $(firstword $(filter %_$(1).lib %_$(1)_shift.lib,$(CHANNEL_SHIFT_VIEWS)))

# $(call handoff_step,log,command)
# A step that fails leaves its reason beside its log for the summary.
define handoff_step
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "[handoff] $(notdir $@)"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	    || { rm -f $@; \
	         reason=$$(grep -m1 -E '\[ERROR|^Error|^FAIL' $(HANDOFF_LOGS)/$(1).log || tail -n 1 $(HANDOFF_LOGS)/$(1).log); \
	         echo "$$reason (log $(HANDOFF_LOGS)/$(1).log)" > $(HANDOFF_LOGS)/$(notdir $@).reason; \
	         echo "$(notdir $@): not built: $$reason"; exit 1; }
endef

# Copies of the flow's views
# They name no prerequisite, so that a hand-off never starts the flow. The
# handoff target brings the layouts up to date first and starts from an
# empty folder.
define handoff_copy
$(1):
	$$(call handoff_step,copy_$(notdir $(1)),cp $(2) $$@)
endef
$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/psb_channel.gds,$(CHANNEL_DIR)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/psb_top.gds,$(TOP_DIR)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/psb_channel.lef,$(CHANNEL_DIR)/psb_channel.lef))
$(foreach view,$(foreach role,$(HANDOFF_ROLES),$(CHANNEL_DIR)/psb_channel_$(role).lib) $(CHANNEL_SHIFT_VIEWS), \
    $(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/$(notdir $(view)),$(view))))

# A level that has no routed database fails by name.
$(PNR_DIR)/%/final.odb:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "no routed database $@" | tee $(HANDOFF_LOGS)/$*.reason; exit 1

# Netlists, parasitics and constraints of each level
# The kit has one set of extraction rules, so one SPEF serves every corner.
$(HANDOFF_CHANNEL)/psb_channel.v: $(CHANNEL_DIR)/final.odb scripts/handoff_netlist.tcl
	$(call handoff_step,psb_channel_netlist,ODB=$< NETLIST=$@ $(PNR) -exit -threads $(HANDOFF_THREADS) scripts/handoff_netlist.tcl)

$(HANDOFF_TOP)/psb_top.v: $(TOP_DIR)/final.odb scripts/handoff_netlist.tcl
	$(call handoff_step,psb_top_netlist,ODB=$< NETLIST=$@ $(PNR) -exit -threads $(HANDOFF_THREADS) scripts/handoff_netlist.tcl)

$(HANDOFF_CHANNEL)/psb_channel.spef: $(CHANNEL_DIR)/final.odb scripts/extract_spef.tcl
	$(call handoff_step,psb_channel_spef,ODB=$< SPEF=$@ $(PNR) -exit -threads $(HANDOFF_THREADS) scripts/extract_spef.tcl)

$(HANDOFF_TOP)/psb_top.spef: $(TOP_DIR)/final.odb scripts/extract_spef.tcl
	$(call handoff_step,psb_top_spef,ODB=$< SPEF=$@ $(PNR) -exit -threads $(HANDOFF_THREADS) scripts/extract_spef.tcl)

$(HANDOFF_CHANNEL)/psb_channel_%.sdc: constraints/psb_channel/%.sdc $(CHANNEL_DIR)/final.odb \
                                      $(HANDOFF_CHANNEL)/psb_channel.spef scripts/handoff_sdc.tcl
	$(call handoff_step,psb_channel_$*_sdc,SDC=$< ODB=$(CHANNEL_DIR)/final.odb SPEF=$(HANDOFF_CHANNEL)/psb_channel.spef \
	    MACRO_LIBS= OUT=$@ THREADS=$(HANDOFF_THREADS) $(PNR) -exit scripts/handoff_sdc.tcl)

$(HANDOFF_TOP)/psb_top_%.sdc: constraints/psb_top/%.sdc $(TOP_DIR)/final.odb $(HANDOFF_TOP)/psb_top.spef \
                              $(HANDOFF_CHANNEL)/psb_channel_slow.lib scripts/handoff_sdc.tcl
	$(call handoff_step,psb_top_$*_sdc,SDC=$< ODB=$(TOP_DIR)/final.odb SPEF=$(HANDOFF_TOP)/psb_top.spef \
	    MACRO_LIBS="$(SRAM_VIEW) $(HANDOFF_CHANNEL)/psb_channel_slow.lib" OUT=$@ THREADS=$(HANDOFF_THREADS) \
	    $(PNR) -exit scripts/handoff_sdc.tcl)

# Top-level abstract and timing views, one corner and mode a session
# A top shift view needs the partition's shift view of its corner; where that
# is missing, the view is not built and the reason is given.
TOP_VIEWS_WORK := $(HANDOFF_LOGS)/psb_top_views

# $(call top_view,role,mode,file,partition view)
define top_view
$(HANDOFF_TOP)/$(3): flow/psb_top/views.tcl $(TOP_DIR)/final.odb constraints/psb_top/$(2).sdc \
                     $(HANDOFF_CHANNEL)/psb_channel.lef $(or $(strip $(4)),handoff-missing-$(2)-$(1))
	$$(call handoff_step,psb_top_$(2)_$(1),RESULTS=$(TOP_VIEWS_WORK) VIEWS_DIR=$(TOP_VIEWS_WORK) \
	    THREADS=$(HANDOFF_THREADS) VIEW_CORNER=$(call role_corner,$(1)) VIEW_MODE=$(2) \
	    SDC=constraints/psb_top/$(2).sdc VIEW_DB=$(TOP_DIR)/final.odb \
	    PARTITION_LEF=$(HANDOFF_CHANNEL)/psb_channel.lef PARTITION_LIB=$(strip $(4)) \
	    $(PNR) -exit flow/psb_top/views.tcl)
	@mv $(TOP_VIEWS_WORK)/$(3) $$@
endef
$(foreach role,$(HANDOFF_ROLES), \
    $(eval $(call top_view,$(role),func,psb_top_$(role).lib,$(HANDOFF_CHANNEL)/psb_channel_$(role).lib)) \
    $(eval $(call top_view,$(role),shift,psb_top_shift_$(role).lib, \
        $(if $(call channel_shift_view,$(role)),$(HANDOFF_CHANNEL)/$(notdir $(call channel_shift_view,$(role)))))))

$(HANDOFF_TOP)/psb_top.lef: $(HANDOFF_TOP)/psb_top_slow.lib
	@cp $(TOP_VIEWS_WORK)/psb_top.lef $@ || { echo "psb_top.lef: not built: the slow session wrote no abstract"; exit 1; }

$(foreach role,$(HANDOFF_ROLES),$(if $(call channel_shift_view,$(role)),, \
    $(eval $(HANDOFF_CHANNEL)/psb_channel_shift_$(role).lib: handoff-missing-shift-$(role))))

.PHONY: $(foreach role,$(HANDOFF_ROLES),handoff-missing-shift-$(role))
$(foreach role,$(HANDOFF_ROLES),handoff-missing-shift-$(role)):
	@mkdir -p $(HANDOFF_LOGS)
	@role=$(patsubst handoff-missing-shift-%,%,$@); \
	    echo "no partition shift view of the $$role corner in CHANNEL_SHIFT_VIEWS" \
	        | tee $(HANDOFF_LOGS)/psb_channel_shift_$$role.lib.reason > $(HANDOFF_LOGS)/psb_top_shift_$$role.lib.reason; \
	    echo "psb_channel_shift_$$role.lib, psb_top_shift_$$role.lib: not built: no partition shift view of the $$role corner in CHANNEL_SHIFT_VIEWS"; \
	    exit 1

HANDOFF_VIEWS := $(addprefix $(HANDOFF_CHANNEL)/,psb_channel.gds psb_channel.lef \
                     $(foreach role,$(HANDOFF_ROLES),psb_channel_$(role).lib \
                         $(notdir $(or $(call channel_shift_view,$(role)),psb_channel_shift_$(role).lib))) \
                     psb_channel.v psb_channel.spef psb_channel_func.sdc psb_channel_shift.sdc) \
                 $(addprefix $(HANDOFF_TOP)/,psb_top.gds psb_top.lef \
                     $(foreach role,$(HANDOFF_ROLES),psb_top_$(role).lib psb_top_shift_$(role).lib) \
                     psb_top.v psb_top.spef psb_top_func.sdc psb_top_shift.sdc)

# ------------------------------------------------------------------------------
# Hand-off read-back
# ------------------------------------------------------------------------------

# Each view is read once by the tool that uses it: the GDS by KLayout, the
# abstracts by OpenROAD, and the timing views, netlists, parasitics and
# constraints by the timer.
$(HANDOFF_LOGS)/psb_channel.gds.check: $(HANDOFF_CHANNEL)/psb_channel.gds scripts/check_gds.py
	$(call handoff_step,check_psb_channel_gds,$(PYTHON_EXE) scripts/check_gds.py $< --top psb_channel --report $@)

$(HANDOFF_LOGS)/psb_top.gds.check: $(HANDOFF_TOP)/psb_top.gds scripts/check_gds.py
	$(call handoff_step,check_psb_top_gds,$(PYTHON_EXE) scripts/check_gds.py $< --top psb_top --block psb_channel --report $@)

$(HANDOFF_LOGS)/psb_channel.lef.check: $(HANDOFF_CHANNEL)/psb_channel.lef scripts/check_lef.tcl
	$(call handoff_step,check_psb_channel_lef,LEF=$< CELL=psb_channel CHECK_REPORT=$@ $(OPENROAD) -exit scripts/check_lef.tcl)

$(HANDOFF_LOGS)/psb_top.lef.check: $(HANDOFF_TOP)/psb_top.lef scripts/check_lef.tcl
	$(call handoff_step,check_psb_top_lef,LEF=$< CELL=psb_top CHECK_REPORT=$@ $(OPENROAD) -exit scripts/check_lef.tcl)

# $(call liberty_check,level,file)
define liberty_check
$(HANDOFF_LOGS)/$(2).check: $(HANDOFF_DIR)/$(1)/$(2) scripts/check_liberty.tcl
	$$(call handoff_step,check_$(basename $(2)),LIBERTY=$$< CELL=$(1) CHECK_REPORT=$$@ $(STA) -no_init -exit scripts/check_liberty.tcl)
endef
$(foreach view,$(filter %.lib,$(HANDOFF_VIEWS)), \
    $(eval $(call liberty_check,$(notdir $(patsubst %/,%,$(dir $(view)))),$(notdir $(view)))))

$(HANDOFF_LOGS)/psb_channel_%.timing.check: $(HANDOFF_CHANNEL)/psb_channel.v $(HANDOFF_CHANNEL)/psb_channel.spef \
                                            $(HANDOFF_CHANNEL)/psb_channel_%.sdc scripts/check_netlist.tcl
	$(call handoff_step,check_psb_channel_$*_timing,LEVEL=psb_channel NETLIST=$< SPEF=$(word 2,$^) SDC=$(word 3,$^) \
	    MACRO_LIBS= CHECK_REPORT=$@ $(STA) -no_init -exit scripts/check_netlist.tcl)

# The top's netlist links the partition's slow view of the same mode, or the
# functional one where the partition has no shift view.
# $(call top_timing_check,mode,partition view)
define top_timing_check
$(HANDOFF_LOGS)/psb_top_$(1).timing.check: $(HANDOFF_TOP)/psb_top.v $(HANDOFF_TOP)/psb_top.spef \
                                           $(HANDOFF_TOP)/psb_top_$(1).sdc $(2) scripts/check_netlist.tcl
	$$(call handoff_step,check_psb_top_$(1)_timing,LEVEL=psb_top NETLIST=$$< SPEF=$$(word 2,$$^) SDC=$$(word 3,$$^) \
	    MACRO_LIBS="$(SRAM_VIEW) $(2)" CHECK_REPORT=$$@ $(STA) -no_init -exit scripts/check_netlist.tcl)
endef
$(eval $(call top_timing_check,func,$(HANDOFF_CHANNEL)/psb_channel_slow.lib))
$(eval $(call top_timing_check,shift,$(HANDOFF_CHANNEL)/$(notdir $(or $(call channel_shift_view,slow),psb_channel_slow.lib))))

HANDOFF_CHECKS := $(foreach view,$(filter %.gds %.lef %.lib,$(HANDOFF_VIEWS)),$(HANDOFF_LOGS)/$(notdir $(view)).check) \
                  $(foreach level,psb_channel psb_top,$(foreach mode,func shift,$(HANDOFF_LOGS)/$(level)_$(mode).timing.check))

.PHONY: handoff-views
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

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
views-psb_channel:     $(CHANNEL_FUNC_LIBS) $(CHANNEL_SHIFT_LIBS)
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
