# Coalescer model checks

MODEL_BUILD := $(BUILD)/murphi
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

# Runs that must finish with no error
MODEL_PASS := link_messages lookup_pipeline lookup_pipeline_two_sets lookup_pipeline_failure_held

model_source.link_messages := murphi/link_messages.m

model_source.lookup_pipeline := murphi/lookup_pipeline.m

model_source.lookup_pipeline_two_sets := murphi/lookup_pipeline.m
model_set.lookup_pipeline_two_sets := SLOTS=2 LOOKUP_LINES=3 EGRESS_STALLS=true RETRY_LIMIT=0

model_source.lookup_pipeline_failure_held := murphi/lookup_pipeline.m
model_set.lookup_pipeline_failure_held := FAIL_WAITS_FOR_FILL=false FILL_WINS_ITS_ENTRY=true FAIL_HELD=true

# Runs on a broken rule that must stop on the named check
MODEL_FAIL := link_answer_bound link_sweep_bound link_failed_matches \
  link_failed_kept link_failed_kept_liveness \
  pipeline_bypass_first_cycle pipeline_bypass_any_set pipeline_failure_with_fill \
  pipeline_failure_deferred pipeline_fill_starved pipeline_check_at_pick \
  pipeline_blocked_kept

model_source.link_answer_bound := murphi/link_messages.m
model_set.link_answer_bound := ANSWER_BOUND=false
model_expect.link_answer_bound := old answer carries the new generation

model_source.link_sweep_bound := murphi/link_messages.m
model_set.link_sweep_bound := SWEEP_BOUND=false
model_expect.link_sweep_bound := old answer carries the new generation

model_source.link_failed_matches := murphi/link_messages.m
model_set.link_failed_matches := FAILED_MATCHES=true
model_expect.link_failed_matches := hit returns another line's data

model_source.link_failed_kept := murphi/link_messages.m
model_set.link_failed_kept := RELEASE_FAILED=false
model_expect.link_failed_kept := deadlock

model_source.link_failed_kept_liveness := murphi/link_messages.m
model_set.link_failed_kept_liveness := RELEASE_FAILED=false
model_options.link_failed_kept_liveness := --deadlock-detection off
model_expect.link_failed_kept_liveness := liveness property

model_source.pipeline_bypass_first_cycle := murphi/lookup_pipeline.m
model_set.pipeline_bypass_first_cycle := BYPASS_FIRST_CYCLE=false
model_expect.pipeline_bypass_first_cycle := hit on a line not in the buffer

model_source.pipeline_bypass_any_set := murphi/lookup_pipeline.m
model_set.pipeline_bypass_any_set := BYPASS_CHECKS_SET=false LOOKUP_LINES=3
model_expect.pipeline_bypass_any_set := hit on a line not in the buffer

model_source.pipeline_failure_with_fill := murphi/lookup_pipeline.m
model_set.pipeline_failure_with_fill := FAIL_WAITS_FOR_FILL=false
model_expect.pipeline_failure_with_fill := two writers of one entry state

model_source.pipeline_failure_deferred := murphi/lookup_pipeline.m
model_set.pipeline_failure_deferred := FAIL_WAITS_FOR_FILL=false FILL_WINS_ITS_ENTRY=true \
  ENTRIES=3 LOOKUP_LINES=4 RETRY_LIMIT=0
model_expect.pipeline_failure_deferred := two ready-queue pushes in one cycle

model_source.pipeline_fill_starved := murphi/lookup_pipeline.m
model_set.pipeline_fill_starved := FILL_STALLS_STAGE2=false
model_expect.pipeline_fill_starved := fill waits too long for the data port

model_source.pipeline_check_at_pick := murphi/lookup_pipeline.m
model_set.pipeline_check_at_pick := CHECK_AT_PICK=true
model_expect.pipeline_check_at_pick := one owner per set

model_source.pipeline_blocked_kept := murphi/lookup_pipeline.m
model_set.pipeline_blocked_kept := RETIRE_CLEARS_BLOCKED=false
model_expect.pipeline_blocked_kept := blocked entry has an owner

MODEL_RUNS := $(MODEL_PASS) $(MODEL_FAIL)

.PHONY: model model-clean

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).done)
	@echo "model: $(words $(MODEL_PASS)) runs passed, $(words $(MODEL_FAIL)) broken rules caught"

model-clean:
	rm -rf $(MODEL_BUILD)

# Set the constants of one run. Each constant must exist in the source.
define model_source_rule
$(MODEL_BUILD)/$(1).m: $(model_source.$(1)) murphi/model.mk
	@mkdir -p $(MODEL_BUILD)
	@cp $$< $$@.tmp
	@for setting in $(model_set.$(1)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: .*;$$$$" $$@.tmp || { echo "model $(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: .*;$$$$/  $$$$name: $$$$value;/" $$@.tmp; \
	done
	@mv $$@.tmp $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	@echo "model $(1): generating the verifier"
	@rumur --quiet --threads $(MODEL_THREADS) $(model_options.$(1)) --output $$@.c $$<
	@cc $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

# Run a model that must pass
define model_pass_rule
$(MODEL_BUILD)/$(1).done: $(MODEL_BUILD)/$(1)
	@rm -f $$@
	@echo "model $(1): checking (limit $(MODEL_TIMEOUT) s)"
	@status=0; timeout $(MODEL_TIMEOUT) $$< > $$<.log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model $(1): FAIL, not finished in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$$$status -ne 0 ] || ! grep -q "No error found" $$<.log; then \
	  grep -A 3 "error trace for\|not hit\|violated\|Status" $$<.log; \
	  echo "model $(1): FAIL, see $$<.log"; exit 1; fi; \
	echo "model $(1): pass, $$$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$<.log)"
	@touch $$@
endef

# Run a model on a broken rule that must stop on the expected check
define model_fail_rule
$(MODEL_BUILD)/$(1).done: $(MODEL_BUILD)/$(1)
	@rm -f $$@
	@echo "model $(1): checking that it fails"
	@status=0; timeout $(MODEL_TIMEOUT) $$< > $$<.log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model $(1): FAIL, not finished in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$$$status -eq 0 ] || ! grep -qF "$(model_expect.$(1))" $$<.log; then \
	  echo "model $(1): FAIL, expected: $(model_expect.$(1))"; exit 1; fi; \
	echo "model $(1): caught as expected ($(model_expect.$(1)))"
	@touch $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_source_rule,$(run))))
$(foreach run,$(MODEL_PASS),$(eval $(call model_pass_rule,$(run))))
$(foreach run,$(MODEL_FAIL),$(eval $(call model_fail_rule,$(run))))

# Chain the runs so that one verifier runs at a time, also under make -j
model_chain = $(if $(word 2,$(1)),$(eval $(MODEL_BUILD)/$(word 2,$(1)).done: | $(MODEL_BUILD)/$(firstword $(1)).done)$(call model_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call model_chain,$(MODEL_RUNS))
