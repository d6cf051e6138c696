# ------------------------------------------------------------------------------
# tools.mk : tool commands, synthesis and equivalence targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Tool commands
# ------------------------------------------------------------------------------

SYN     = gatesyn
PNR     = laypnr
SIM     = poppy
EQCHECK = eqcheck
STA     = sta

# Hooks that hold the layout tool's own commands, sourced by the top's
# layout stages
export LAYOUT_HOOKS := $(abspath tools/hooks)

SYN_THREADS ?= 4
EQ_THREADS  ?= 4

# ------------------------------------------------------------------------------
# Sources and libraries
# ------------------------------------------------------------------------------

# Each level's files as its design description lists them, with any newer
# file that neither description knows yet; without descriptions, every module
# with the package and wrappers first
RTL_FIRST = $(wildcard rtl/psb_pkg.sv rtl/psb_sync.sv rtl/psb_reset_sync.sv \
                       rtl/psb_clk_mux.sv rtl/psb_clk_gate.sv)
RTL_FILES = $(RTL_FIRST) $(filter-out $(RTL_FIRST),$(sort $(wildcard rtl/*.sv)))

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   designs/$(1).json 2>/dev/null)
RTL_KNOWN   = $(call design_files,psb_channel) $(call design_files,psb_top)
RTL_NEW     = $(filter-out $(RTL_KNOWN),$(RTL_FILES))
level_rtl   = $(if $(call design_files,$(1)),$(call design_files,$(1)) $(RTL_NEW),$(RTL_FILES))
CHANNEL_RTL ?= $(call level_rtl,psb_channel)
TOP_RTL     ?= $(call level_rtl,psb_top)

LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS  = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
               $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
SRAM_LIB = $(LIB_DIR)/fakeram_256x64.lib

# The layout may swap cells to RVT, so checks of its netlists read every flavour.
ALL_LIBS = $(SS_LIBS) $(foreach group,AO INVBUF OA SEQ SIMPLE, \
               $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))

SYN_DIR = $(BUILD)/syn

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth synth-psb_channel synth-psb_top
synth: synth-psb_channel synth-psb_top
synth-psb_channel: $(SYN_DIR)/psb_channel/synth.v
synth-psb_top: $(SYN_DIR)/psb_top/synth.v

define synthesize
rm -rf $(@D)
mkdir -p $(@D)
$(SYN) tools/synth.tcl $(1) $(@D) $(SYN_THREADS) $(2) > $(@D)/synth.log 2>&1 \
    || { tail -n 30 $(@D)/synth.log; exit 1; }
grep -h "FLOW-040" $(@D)/synth.log
cat $(@D)/summary.txt
endef

$(SYN_DIR)/psb_channel/synth.v: tools/synth.tcl constraints/psb_channel/func.sdc $(CHANNEL_RTL)
	$(call synthesize,psb_channel,$(CHANNEL_RTL))

$(SYN_DIR)/psb_top/synth.v: tools/synth.tcl constraints/psb_top/func.sdc $(TOP_RTL)
	$(call synthesize,psb_top,$(TOP_RTL))

# ------------------------------------------------------------------------------
# Constraints on the synthesized netlist
# ------------------------------------------------------------------------------

# make sdc-psb_channel MODE=shift
MODE ?= func

define sta_check
LEVEL=$(1) MODE=$(MODE) NETLIST=$(SYN_DIR)/$(1)/synth.v LIBS="$(2)" \
    $(STA) -no_init -exit constraints/check.tcl > $(SYN_DIR)/$(1)/sdc_$(MODE).rpt 2>&1
grep -v "Warning 1212" $(SYN_DIR)/$(1)/sdc_$(MODE).rpt
! grep -E "not found|^Error" $(SYN_DIR)/$(1)/sdc_$(MODE).rpt | grep -v "module psb_channel not found"
endef

.PHONY: sdc-psb_channel sdc-psb_top
sdc-psb_channel: $(SYN_DIR)/psb_channel/synth.v
	$(call sta_check,psb_channel,$(ALL_LIBS))

sdc-psb_top: $(SYN_DIR)/psb_top/synth.v
	$(call sta_check,psb_top,$(ALL_LIBS) $(SRAM_LIB))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# make equiv-psb_channel NETLIST=build/pnr/psb_channel/place.v
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder of the build with its inputs in in/. That folder lies
# outside the synthesis output, which a new synthesis removes.
NETLIST ?= $(SYN_DIR)/psb_channel/synth.v
EQ_DIR   = $(SYN_DIR)/eq/psb_channel

.PHONY: equiv-psb_channel
equiv-psb_channel: $(SYN_DIR)/psb_channel/synth.v $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYN) ref --top psb_channel $(addprefix --lib ,$(ALL_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(CHANNEL_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_ports.py --top psb_channel --port scan_out $(NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYN_DIR)/psb_channel/stages $(EQ_DIR)/in/stages
	cp tools/eqcheck/psb_channel.yaml $(EQ_DIR)/job.yaml
	echo "liberty_files: [$(foreach lib,$(ALL_LIBS),'$(lib)',)]" | sed 's/,]/]/' >> $(EQ_DIR)/job.yaml
	echo "threads: $(EQ_THREADS)" >> $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && start=$$(date +%s) && \
	    { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	    tail -n 20 run.log; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# ------------------------------------------------------------------------------
# Scan shift and four-state checks
# ------------------------------------------------------------------------------

# make scan-psb_top, make xcheck
CHECK_DIR  ?= $(BUILD)/checks
SIM_LIBS    = $(ALL_LIBS) $(SRAM_LIB)
SRAM_MODEL  = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
CHANNEL_PNR = $(BUILD)/pnr/psb_channel
TOP_PNR     = $(BUILD)/pnr/psb_top

# make scan-psb_top TOP_SCAN_NETLIST=build/pnr/psb_top/4_place.v
CHANNEL_SCAN_NETLIST ?= $(CHANNEL_PNR)/final.v
TOP_SCAN_NETLIST     ?= $(TOP_PNR)/final.v
CHANNEL_CHAINS       ?= $(CHANNEL_PNR)/scan_chains.txt
TOP_CHAINS           ?= $(TOP_PNR)/scan_chains.txt

# The PHY inputs that no flop loads in shift (shift constraints of the top):
# the harness gives them new values at every scan_clk edge.
CHANNEL_SCAN_TOGGLE  ?= phy_(rdata|rvalid|dfi_rst_n|rd_rst_n)
TOP_SCAN_TOGGLE      ?= phy[0-7]_(rdata|rvalid|dfi_rst_n|rd_rst_n)

# $(call scan_shift,level,generate arguments)
define scan_shift
@rm -rf $(CHECK_DIR)/scan_$(1)
@python3 scripts/scan_shift.py generate --top $(1) $(2) --liberty $(SIM_LIBS) --out $(CHECK_DIR)/scan_$(1)
@( cd $(CHECK_DIR)/scan_$(1) && $(SIM) sim -f files.f --top psb_scan_tb -nospecify > sim.log 2>&1 ); \
    python3 scripts/scan_shift.py report --top $(1) --status $$? $(CHECK_DIR)/scan_$(1)/sim.log
endef

# The read return runs watch the partitions' rt_ pins, which the sign-off
# bench may not reach, so they run here on the RTL, each in its own process.
# make return-bench
RETURN_RUNS  ?= rready return_wait reset_return
BENCH_FILES   = tb/psb_bench_pkg.sv tb/psb_noc_manager.sv tb/psb_phy_model.sv tb/psb_xcheck_tb.sv tb/psb_tb.sv

.PHONY: return-bench
return-bench:
	@rm -rf $(CHECK_DIR)/return_bench
	@mkdir -p $(CHECK_DIR)/return_bench
	@python3 scripts/cell_models.py --liberty $(ALL_LIBS) --out $(CHECK_DIR)/return_bench/cells.v $(TOP_RTL)
	@status=0; \
	for run in $(RETURN_RUNS); do \
	    log=$(CHECK_DIR)/return_bench/$$run.log; \
	    $(SIM) sim -DRETURN_RUNS --timescale 1ns/1ps $(TOP_RTL) $(CHECK_DIR)/return_bench/cells.v $(SRAM_MODEL) \
	        $(BENCH_FILES) --top psb_tb \
	        +test=$$run +period_ns=1.0 > $$log 2>&1; rc=$$?; \
	    grep -h "^FIGURE" $$log | sed "s/^/return-bench $$run: /"; \
	    if [ $$rc -eq 0 ] && tail -n 5 $$log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	        echo "return-bench $$run: PASS"; \
	    else \
	        echo "return-bench $$run: FAIL (exit $$rc, see $$log)"; status=1; \
	    fi; \
	done; \
	exit $$status

# The two forms of the skid buffer side by side on random traffic
# (tb/psb_skid_tb.sv). SKID_DEFINES=-DSKID_BAD gives the bench a broken
# ring, which it must fail.
SKID_DEFINES ?=

.PHONY: skid-bench
skid-bench:
	@rm -rf $(CHECK_DIR)/skid_bench
	@mkdir -p $(CHECK_DIR)/skid_bench
	@python3 scripts/cell_models.py --liberty $(ALL_LIBS) --out $(CHECK_DIR)/skid_bench/cells.v rtl/psb_clk_gate.sv
	@$(SIM) sim $(SKID_DEFINES) --timescale 1ns/1ps rtl/psb_clk_gate.sv rtl/psb_skid_fifo.sv \
	    $(CHECK_DIR)/skid_bench/cells.v tb/psb_skid_tb.sv --top psb_skid_tb \
	    > $(CHECK_DIR)/skid_bench/sim.log 2>&1; \
	    status=$$?; \
	    grep -E "^FIGURE|^SKID" $(CHECK_DIR)/skid_bench/sim.log | sed "s/^/skid-bench: /"; \
	    test $$status -eq 0 && tail -n 3 $(CHECK_DIR)/skid_bench/sim.log | grep -q "^SKID PASS" \
	    || { echo "skid-bench: FAIL (exit $$status, see $(CHECK_DIR)/skid_bench/sim.log)"; exit 1; }

.PHONY: scan-psb_channel scan-psb_top xcheck
scan-psb_channel:
	$(call scan_shift,psb_channel,--netlist $(CHANNEL_SCAN_NETLIST) --chains $(CHANNEL_CHAINS) \
	    --toggle '$(CHANNEL_SCAN_TOGGLE)')

scan-psb_top:
	$(call scan_shift,psb_top,--netlist $(TOP_SCAN_NETLIST) --chains $(TOP_CHAINS) \
	    --partition-netlist $(CHANNEL_SCAN_NETLIST) --partition-chains $(CHANNEL_CHAINS) \
	    --toggle '$(TOP_SCAN_TOGGLE)')

# The kit's SRAM model gives an unknown word while the SRAM is not enabled,
# which suits a search for unknowns.
xcheck:
	@rm -rf $(CHECK_DIR)/xcheck
	@mkdir -p $(CHECK_DIR)/xcheck
	@python3 scripts/cell_models.py --liberty $(ALL_LIBS) --out $(CHECK_DIR)/xcheck/cells.v $(TOP_RTL)
	@$(SIM) sim $(TOP_RTL) $(CHECK_DIR)/xcheck/cells.v $(SRAM_MODEL) tb/psb_xcheck_tb.sv --top psb_xcheck_tb \
	    > $(CHECK_DIR)/xcheck/sim.log 2>&1; \
	    status=$$?; \
	    grep -E "unknown|^XCHECK" $(CHECK_DIR)/xcheck/sim.log || echo "xcheck: FAIL (cannot run: no result in $(CHECK_DIR)/xcheck/sim.log)"; \
	    test $$status -eq 0 && grep -q "^XCHECK PASS" $(CHECK_DIR)/xcheck/sim.log
