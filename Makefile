# ------------------------------------------------------------------------------
# Makefile : Pyrope-PSB build, flow and sign-off targets
# ------------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

.PHONY: all
all: place

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_OUT = $(BUILD)/ci

# The function checks and the partition's flow run side by side; each signoff
# run has its own output folder.
.PHONY: ci ci-model ci-function-top ci-function-channel ci-flow ci-early
ci: ci-model
	$(MAKE) -j 3 ci-function-top ci-function-channel ci-early

ci-model:
	python3 -m unittest model.test_psb_model

ci-function-top:
	signoff run signoff/psb_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top

ci-function-channel:
	signoff run signoff/psb_channel.toml --only lock,design,bench,coverage -j 2 --out $(CI_OUT)/channel

ci-flow: place-psb_channel
	$(MAKE) equiv-psb_channel NETLIST=$(BUILD)/pnr/psb_channel/4_place.v
	python3 scripts/check_floorplan.py psb_channel

ci-early: ci-flow synth-psb_top
	signoff run signoff/psb_channel.toml --early $(BUILD)/pnr/psb_channel/4_place.def --out $(CI_OUT)/channel_early
	signoff run signoff/psb_top.toml --early $(BUILD)/syn/psb_top/synth.v --out $(CI_OUT)/top_early

# ------------------------------------------------------------------------------
# Sign-off and hand-off
# ------------------------------------------------------------------------------

# Both levels are rebuilt to GDS, then each has one whole sign-off run, the
# partition first since the top's levels check reads its result, and then the
# project's own checks. Every step runs even when an earlier one fails, and
# the target fails if any did.
SIGNOFF_JOBS ?= 8

.PHONY: signoff layouts
layouts:
	$(MAKE) final-psb_channel views-psb_channel
	$(MAKE) final-psb_top

signoff: layouts
	@status=0; \
	signoff run signoff/psb_channel.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/psb_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	python3 scripts/check_floorplan.py --build $(PNR_DIR) psb_channel psb_top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Hand-off views of both levels: GDS, DEF, netlist, parasitics and
# constraints, and the partition's abstract and timing views
HANDOFF_DIR ?= $(BUILD)/handoff

.PHONY: handoff
handoff: layouts $(CHECK_DIR)/spef/psb_channel.spef $(CHECK_DIR)/spef/psb_top.spef
	@rm -rf $(HANDOFF_DIR)
	@for level in psb_channel psb_top; do \
	    mkdir -p $(HANDOFF_DIR)/$$level; \
	    cp $(PNR_DIR)/$$level/final.gds $(PNR_DIR)/$$level/final.def $(PNR_DIR)/$$level/final.v \
	       $(CHECK_DIR)/spef/$$level.spef constraints/$$level/func.sdc constraints/$$level/shift.sdc \
	       $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	cp $(CHANNEL_DIR)/psb_channel.lef $(foreach role,slow typical fast,$(CHANNEL_DIR)/psb_channel_$(role).lib) \
	   $(HANDOFF_DIR)/psb_channel/
	@ls -l $(HANDOFF_DIR)/*
