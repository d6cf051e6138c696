# ------------------------------------------------------------------------------
# checks.mk : own checks of the final layouts
# ------------------------------------------------------------------------------

CHECK_DIR     ?= $(BUILD)/checks
CHECK_THREADS ?= 3
FINAL_CHANNEL ?= $(BUILD)/pnr/psb_channel
FINAL_TOP     ?= $(BUILD)/pnr/psb_top

# psb_top times the whole hierarchy flat; psb_channel times the partition alone.
CHECK_LEVEL ?= psb_top

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

$(CHECK_DIR)/spef/%.spef: $(BUILD)/pnr/%/final.odb scripts/extract_spef.tcl
	@mkdir -p $(@D)
	ODB=$< SPEF=$@ $(PNR) -exit -threads $(CHECK_THREADS) scripts/extract_spef.tcl > $(@D)/$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(@D)/$*.log; exit 1; }

# A level that the flow has not routed yet fails here by name.
$(BUILD)/pnr/%/final.odb:
	@echo "$*: FAIL (cannot run: no routed database $@)"; exit 1

CHECK_SPEFS = $(CHECK_DIR)/spef/psb_channel.spef \
              $(if $(filter psb_top,$(CHECK_LEVEL)),$(CHECK_DIR)/spef/psb_top.spef)

FLAT_ENV = CHECK_LEVEL=$(CHECK_LEVEL) \
           CHANNEL_NETLIST=$(FINAL_CHANNEL)/final.v CHANNEL_SPEF=$(CHECK_DIR)/spef/psb_channel.spef \
           TOP_NETLIST=$(FINAL_TOP)/final.v TOP_SPEF=$(CHECK_DIR)/spef/psb_top.spef

# $(call flat_check,script,report,corner)
define flat_check
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$(2).rpt
	@$(FLAT_ENV) CHECK_CORNER=$(3) CHECK_REPORT=$(CHECK_DIR)/$(2).rpt \
	    $(PNR) -exit -threads $(CHECK_THREADS) scripts/$(1).tcl > $(CHECK_DIR)/$(2).log 2>&1; \
	    status=$$?; \
	    cat $(CHECK_DIR)/$(2).rpt 2>/dev/null || { echo "$(1): FAIL (cannot run: no report, see $(CHECK_DIR)/$(2).log)"; status=1; }; \
	    exit $$status
endef

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: checks check-vt clock-report lane-skew

check-vt:
	@status=0; \
	python3 scripts/check_vt.py --top psb_channel $(FINAL_CHANNEL)/final.v || status=1; \
	python3 scripts/check_vt.py --top psb_top $(FINAL_TOP)/final.v || status=1; \
	exit $$status

clock-report: $(CHECK_SPEFS)
	$(call flat_check,clock_report,clock_report_$(CHECK_LEVEL),SS)

# Both corners run even when the first fails, so that the table is whole.
lane-skew: $(CHECK_SPEFS)
	@status=0; \
	$(MAKE) --no-print-directory lane-skew-SS || status=1; \
	$(MAKE) --no-print-directory lane-skew-FF || status=1; \
	exit $$status

.PHONY: lane-skew-SS lane-skew-FF
lane-skew-SS lane-skew-FF: lane-skew-%: $(CHECK_SPEFS)
	$(call flat_check,lane_skew,lane_skew_$(CHECK_LEVEL)_$*,$*)

# The simulator's checks (scan-psb_channel, scan-psb_top, xcheck, return-bench) stand in
# tools/tools.mk.
checks:
	@status=0; \
	for target in check-vt scan-psb_channel scan-psb_top xcheck return-bench clock-report lane-skew; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
