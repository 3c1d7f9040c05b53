# Protocol model check of the command contexts

MODEL_DIR := model/murphi
MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_NAMES := cmd_messages cmd_pipeline
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering

.PHONY: model model-variants
.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# each verifier must end with no error, every cover hit and no deadlock
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
		start=$$(date +%s); \
		$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log); \
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
			sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/$$name.log | head -60; \
			grep 'not hit' $(MODEL_BUILD)/$$name.log; \
			echo "MODEL FAIL $$name ($$states, $$seconds s)"; \
			exit 1; \
		fi; \
		echo "MODEL PASS $$name ($$states, $$seconds s)"; \
	done

# Each variant breaks one rule with a small edit and must give its
# counterexample. NAME, MODEL, SED, MESSAGE (no commas in any of them).
define model_variant
	@sed -e '$(3)' $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	@! cmp -s $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m || { echo "variant $(1) changed nothing"; exit 1; }
	@$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@! $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { echo "MODEL VARIANT PASSED $(1)"; exit 1; }
	@grep -q '$(4)' $(MODEL_BUILD)/$(1).log || { echo "MODEL VARIANT $(1) failed for another reason"; exit 1; }
	@echo "MODEL VARIANT FAILS AS EXPECTED $(1): $(4)"
endef

model-variants:
	@mkdir -p $(MODEL_BUILD)
	$(call model_variant,claim_free_only,cmd_messages,s/assert w.state = FREE | w.state = RETIRED "CLAIM/assert w.state = FREE "CLAIM/,CLAIM of a slot in use)
	$(call model_variant,post_ignores_quarantine,cmd_messages,s/^  if chain\[unit.queue\].quarantined then$$/  if false then/,no open command on a swept queue)
	$(call model_variant,no_merge,cmd_pipeline,s/if j < i & lane\[l\].pdu\[j\].slot = p.slot then/if false then/,lookup sees the wrong expected offset)
	$(call model_variant,sweep_before_commits,cmd_pipeline,s/ & !commits_in_flight(x)$$//,commit of a valid lookup did not apply)
	$(call model_variant,claim_free_only_pipeline,cmd_pipeline,s/assert w.state = FREE | w.state = RETIRED "CLAIM/assert w.state = FREE "CLAIM/,CLAIM of a slot in use)
