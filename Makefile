# ------------------------------------------------------------------------------
# Makefile : Pyrope-PSB build, flow and sign-off targets
# ------------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

.PHONY: all
all: place

-include tools/tools.mk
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
	signoff run signoff/psb_top.toml --only lock,design,bench,mutants -j 4 --out $(CI_OUT)/top

ci-function-channel:
	signoff run signoff/psb_channel.toml --only lock,design,bench -j 2 --out $(CI_OUT)/channel

ci-flow: place-psb_channel
	$(MAKE) eqcheck-psb_channel NETLIST=$(BUILD)/pnr/psb_channel/4_place.v
	python3 scripts/check_floorplan.py psb_channel

ci-early: ci-flow synth-psb_top
	signoff run signoff/psb_channel.toml --early $(BUILD)/pnr/psb_channel/4_place.def --out $(CI_OUT)/channel_early
	signoff run signoff/psb_top.toml --early $(BUILD)/syn/psb_top/synth.v --out $(CI_OUT)/top_early
