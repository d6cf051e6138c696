# ------------------------------------------------------------------------------
# model.mk : Murphi checks of ordering, fence and reset rules
# ------------------------------------------------------------------------------

MODEL_DIR     := $(BUILD)/model
MODEL_SRC     := model/murphi
MODEL_TIMEOUT := 300
MODEL_THREADS := 2
MODEL_CFLAGS  := -O2 -mcx16

# ==============================================================================
# Runs
# ==============================================================================

# Each run is a model, its constant settings and the result it must give.
# The messages model is run at three budgets because all events together
# exceed the five-minute limit.
MSG_RESETS  := RESETS=1 STARTS=0 FENCES=0 STAGES=0 LONGEST=2 READS=2
MSG_PACKETS := RESETS=0 STARTS=1 FENCES=1 STAGES=1 LONGEST=1 READS=2
MSG_MIXED   := RESETS=1 STARTS=1 FENCES=1 STAGES=1 LONGEST=1 READS=1

MODEL_RUNS :=

# name, model, settings, expected result (pass or fail)
define model_run
MODEL_RUNS += $(1)

$(MODEL_DIR)/$(1).result: $(MODEL_SRC)/$(2).m model/model.mk | model-tools
	@mkdir -p $(MODEL_DIR)
	@rm -f $$@
	@cp $$< $(MODEL_DIR)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name: *\)[0-9]*;/\1$$$$value;/" $(MODEL_DIR)/$(1).m; \
	  grep -Eq "^  $$$$name: *$$$$value;" $(MODEL_DIR)/$(1).m \
	    || { echo "model: $(1): constant $$$$name not found in $(2).m" >&2; exit 1; }; \
	done
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --colour off \
	  --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then \
	  got=timeout; \
	elif [ $$$$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	  got=pass; \
	elif [ $$$$status -ne 0 ] && grep -q "error(s) found" $(MODEL_DIR)/$(1).log; then \
	  got=fail; \
	else \
	  got=unreadable; \
	fi; \
	states=$$$$(grep -Eo "[0-9]+ states, [0-9]+ rules fired in [0-9]+s" $(MODEL_DIR)/$(1).log | tail -1); \
	reason=$$$$(grep -A2 "error trace for the error" $(MODEL_DIR)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	[ -n "$$$$reason" ] || reason=$$$$(grep -o 'liveness property "[^"]*" violated' $(MODEL_DIR)/$(1).log | head -1); \
	if [ $$$$got = $(4) ] && [ $(4) = pass ]; then \
	  line="PASS           $(1) ($$$$states)"; \
	elif [ $$$$got = $(4) ]; then \
	  line="EXPECTED FAIL  $(1) ($$$$states): $$$$reason"; \
	else \
	  echo "model: $(1) gave $$$$got, expected $(4); see $(MODEL_DIR)/$(1).log" >&2; exit 1; \
	fi; \
	echo "$$$$line"; echo "$$$$line" > $$@
endef

$(eval $(call model_run,messages_resets,psb_messages,VARIANT=0 $(MSG_RESETS),pass))
$(eval $(call model_run,messages_packets,psb_messages,VARIANT=0 $(MSG_PACKETS),pass))
$(eval $(call model_run,messages_mixed,psb_messages,VARIANT=0 $(MSG_MIXED),pass))
$(eval $(call model_run,issue,psb_issue,VARIANT=0,pass))

# Broken rules that must be caught
$(eval $(call model_run,messages_drain_early,psb_messages,VARIANT=1 $(MSG_RESETS),fail))
$(eval $(call model_run,messages_errors_early,psb_messages,VARIANT=2 $(MSG_RESETS),fail))
$(eval $(call model_run,messages_dispatch_error_early,psb_messages,VARIANT=3 $(MSG_RESETS),fail))
$(eval $(call model_run,messages_fence_early,psb_messages,VARIANT=4 $(MSG_PACKETS),fail))
$(eval $(call model_run,messages_sample_early,psb_messages,VARIANT=5 $(MSG_PACKETS),fail))
$(eval $(call model_run,messages_staging_early,psb_messages,VARIANT=6 $(MSG_PACKETS),fail))
$(eval $(call model_run,messages_timing_waits_fifo,psb_messages,VARIANT=7 $(MSG_RESETS),fail))
$(eval $(call model_run,messages_no_id_wait,psb_messages,VARIANT=8 $(MSG_RESETS),fail))
$(eval $(call model_run,issue_reserve_at_push,psb_issue,VARIANT=1,fail))
$(eval $(call model_run,issue_timing_no_ack,psb_issue,VARIANT=2,fail))
$(eval $(call model_run,issue_pim_passes_read,psb_issue,VARIANT=3,fail))

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: model model-tools
model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).result)
	@echo "model: $(words $(MODEL_RUNS)) runs as expected, results in $(MODEL_DIR)"

# Every run uses two threads, so runs go one at a time
.NOTPARALLEL: model

model-tools:
	@command -v rumur > /dev/null \
	  || { echo "model: rumur not found; install the Debian package rumur" >&2; exit 1; }
	@command -v cc > /dev/null \
	  || { echo "model: no C compiler (cc) found" >&2; exit 1; }
