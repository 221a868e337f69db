MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)
MODEL_BUILD ?= $(patsubst %/model,%,$(abspath $(MODEL_DIR)))/build/model
MODEL_RUNS := aou_messages aou_messages_bad_host aou_slice_pipeline
MODEL_TIMEOUT := 300

.PHONY: model
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).c)

$(MODEL_BUILD):
	mkdir -p $@

# misbehaving host: the message model with its switch set
$(MODEL_BUILD)/aou_messages_bad_host.m: $(MODEL_DIR)/aou_messages.m | $(MODEL_BUILD)
	sed 's/^  BAD_HOST: false;$$/  BAD_HOST: true;/' $< > $@
	grep -q '^  BAD_HOST: true;$$' $@

$(MODEL_BUILD)/aou_messages_bad_host.c: $(MODEL_BUILD)/aou_messages_bad_host.m
	rumur --threads 2 --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	rumur --threads 2 --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# one verifier at a time, so that no more than two threads run
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).verifier)
	@for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  echo "model: $$run"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run.verifier > $$log 2>&1; then \
	    grep -v 'further liveness constraints\|states explored in' $$log | tail -n 80; \
	    echo "model: $$run failed or ran past $(MODEL_TIMEOUT) s, log in $$log"; \
	    exit 1; \
	  fi; \
	  if ! grep -q 'No error found' $$log; then \
	    echo "model: $$run gave no result, log in $$log"; \
	    exit 1; \
	  fi; \
	  grep 'rules fired in' $$log; \
	done

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
