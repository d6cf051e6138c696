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

.PHONY: ci ci-function ci-model ci-flow ci-early
ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m unittest model.test_psb_model

ci-function:
	signoff run signoff/psb_top.toml --only lock,design,bench --out $(CI_OUT)/top
	signoff run signoff/psb_channel.toml --only lock,design,bench --out $(CI_OUT)/channel

ci-flow: place-psb_channel
	$(MAKE) eqcheck-psb_channel NETLIST=$(BUILD)/pnr/psb_channel/4_place.v
	python3 scripts/check_floorplan.py psb_channel

ci-early: place-psb_channel synth-psb_top
	signoff run signoff/psb_channel.toml --early $(BUILD)/pnr/psb_channel/4_place.def --out $(CI_OUT)/channel_early
	signoff run signoff/psb_top.toml --early $(BUILD)/syn/psb_top/synth.v --out $(CI_OUT)/top_early
