MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2

# RUNS
# Each run takes one model, sets some of its switches and names its expected
# result: pass, or the first error that the checker must report.
MODEL_RUNS := extractor extractor_state_last extractor_aba extractor_reconfigure \
              extractor_reset_save extractor_reset_reads bundles bundles_no_timers \
              bundles_old_rule_timers bundles_old_rule bundles_grant_pointer

extractor_model := extractor_pipeline
extractor_set :=
extractor_expect := pass

extractor_state_last_model := extractor_pipeline
extractor_state_last_set := STATE_WORD_FIRST=false
extractor_state_last_expect := pass

extractor_aba_model := extractor_pipeline
extractor_aba_set := SERVE_FROM_SAVE_BUFFER=false
extractor_aba_expect := data: cell starts from a stale stored state

extractor_reconfigure_model := extractor_pipeline
extractor_reconfigure_set := DROP_SAVE_ON_INVALIDATE=false CROSSING_RESETS=false
extractor_reconfigure_expect := invariant "ownership and data: the owner of each state holds its current value" failed

extractor_reset_save_model := extractor_pipeline
extractor_reset_save_set := DROP_SAVE_ON_INVALIDATE=false
extractor_reset_save_expect := invariant "ownership and data: the owner of each state holds its current value" failed

extractor_reset_reads_model := extractor_pipeline
extractor_reset_reads_set := DROP_READS_ON_RESET=false
extractor_reset_reads_expect := state word arrives with no header waiting

bundles_model := bundle_messages
bundles_set :=
bundles_expect := pass

bundles_no_timers_model := bundle_messages
bundles_no_timers_set := TIMERS=false
bundles_no_timers_expect := pass

bundles_old_rule_timers_model := bundle_messages
bundles_old_rule_timers_set := NEEDY_RULE=true
bundles_old_rule_timers_expect := pass

bundles_old_rule_model := bundle_messages
bundles_old_rule_set := NEEDY_RULE=true TIMERS=false
bundles_old_rule_expect := deadlock

bundles_grant_pointer_model := bundle_messages
bundles_grant_pointer_set := RR_EVERY_GRANT=false
bundles_grant_pointer_expect := round robin grants one bundle twice in a row while another waits

# ONE RUN
# The switch edits are checked after sed, so a misspelt switch cannot leave
# the run on the design's settings.
model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

define model_run
$(MODEL_BUILD)/$(1).log: $(MODEL_DIR)/$($(1)_model).m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach s,$($(1)_set),-e 's/^  $(call model_name,$(s)) : [a-z]*;/  $(call model_name,$(s)) : $(call model_value,$(s));/') \
	    $(MODEL_DIR)/$($(1)_model).m > $(MODEL_BUILD)/$(1).m
	$(foreach s,$($(1)_set),grep -q '^  $(call model_name,$(s)) : $(call model_value,$(s));' $(MODEL_BUILD)/$(1).m &&) true
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1 || status=$$$$?; \
	$(if $(filter pass,$($(1)_expect)), \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).out; then \
	    echo "MODEL FAIL $(1): expected no error"; exit 1; fi, \
	  if [ $$$$status -eq 0 ] || ! grep -A2 'error trace for' $(MODEL_BUILD)/$(1).out | grep -qF '$($(1)_expect)'; then \
	    echo 'MODEL FAIL $(1): expected the error $($(1)_expect)'; exit 1; fi)
	mv $(MODEL_BUILD)/$(1).out $$@
endef

$(foreach r,$(MODEL_RUNS),$(eval $(call model_run,$(r))))

# SUMMARY
.PHONY: model
model: $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(r).log)
	@for r in $(MODEL_RUNS); do \
	  result=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$$r.log | sed -n '3s/^[[:space:]]*//p'); \
	  explored=$$(grep 'rules fired in' $(MODEL_BUILD)/$$r.log | sed 's/^[[:space:]]*//'); \
	  printf '%-26s %-48s %s\n' "$$r" "$${result:-no error}" "$$explored"; \
	done
