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
	$(MAKE) return-bench
	$(MAKE) skid-bench

ci-model:
	python3 -m unittest model.test_psb_model

ci-function-top:
	signoff run signoff/psb_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top

ci-function-channel:
	signoff run signoff/psb_channel.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/channel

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

# Hand-off views of both levels, built from the final databases into
# HANDOFF_DIR and each read back once (flow/flow.mk). HANDOFF_LAYOUTS brings
# the layouts up to date first. When it is empty, the views are taken from
# the layouts as they stand in PNR_DIR. Every view is attempted, and the
# target fails when one is not built or not read back.
HANDOFF_LAYOUTS ?= layouts
HANDOFF_JOBS    ?= 4

.PHONY: handoff
handoff: $(HANDOFF_LAYOUTS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-views || status=1; \
	echo; echo "Hand-off views in $(HANDOFF_DIR)"; \
	for view in $(HANDOFF_VIEWS); do \
	    name=$$(basename $$view); \
	    if [ ! -f $$view ]; then \
	        level=$$(basename $$(dirname $$view)); \
	        reason=$$(cat $(HANDOFF_LOGS)/$$name.reason 2>/dev/null || cat $(HANDOFF_LOGS)/$$level.reason 2>/dev/null \
	                  || echo "a view that it needs was not built"); \
	        printf "  %-42s %12s  not built: %s\n" "$${view#$(HANDOFF_DIR)/}" - "$$reason"; status=1; \
	        continue; \
	    fi; \
	    check=$(HANDOFF_LOGS)/$$name.check; \
	    case $$name in \
	        *.v|*.spef|*.sdc) result="read back with the timing check below" ;; \
	        *) result=$$(cat $$check 2>/dev/null || echo "FAIL $$name: not read back"); \
	           case $$result in PASS*) ;; *) status=1 ;; esac ;; \
	    esac; \
	    printf "  %-42s %12s  %s\n" "$${view#$(HANDOFF_DIR)/}" $$(stat -c %s $$view) "$$result"; \
	done; \
	echo "Timer read-back of netlist, parasitics and constraints"; \
	for check in $(filter %.timing.check,$(HANDOFF_CHECKS)); do \
	    result=$$(cat $$check 2>/dev/null || echo "FAIL $$(basename $$check .timing.check): not read back"); \
	    case $$result in PASS*) ;; *) status=1 ;; esac; \
	    echo "  $$result"; \
	done; \
	echo "Hand-off: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) after $$(( $$(date +%s) - start )) s"; \
	exit $$status
