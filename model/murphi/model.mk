# Protocol model check

MODEL_DIR := model/murphi
MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_NAMES := cmd_messages cmd_pipeline cmd_pipeline_slow lane_verdict lane_verdict_wide \
	top_events
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering

.PHONY: model model-variants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.m

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The pipeline model's slow configuration: lanes never ask for direct
# commits, fatal PDUs arrive on both lanes and a command takes two data PDUs.
# Each of the three settings must be found exactly once.
MODEL_SLOW_SED := -e 's/^  DIRECT_COMMITS: true;$$/  DIRECT_COMMITS: false;/' \
	-e 's/^  FATAL_PDUS: false;$$/  FATAL_PDUS: true;/' \
	-e 's/^  OFFSETS: 2;$$/  OFFSETS: 3;/'

$(MODEL_BUILD)/cmd_pipeline_slow.m: $(MODEL_DIR)/cmd_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(MODEL_SLOW_SED) $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 3 || { echo "slow configuration of cmd_pipeline not derived"; rm -f $@; exit 1; }

# The lane model's wide configuration: three PDUs issued and not matched,
# and no firmware accesses.
MODEL_WIDE_SED := -e 's/^  FIRMWARE_ACCESSES: true;$$/  FIRMWARE_ACCESSES: false;/' \
	-e 's/^  VERDICT_MAX: 2;$$/  VERDICT_MAX: 3;/'

$(MODEL_BUILD)/lane_verdict_wide.m: $(MODEL_DIR)/lane_verdict.m
	@mkdir -p $(MODEL_BUILD)
	sed $(MODEL_WIDE_SED) $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 2 || { echo "wide configuration of lane_verdict not derived"; rm -f $@; exit 1; }

# Each verifier must end with no error, every cover hit and no deadlock.
# Every model runs, and the target fails at the end if any of them failed.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@failed=""; \
	for name in $(MODEL_NAMES); do \
		start=$$(date +%s); \
		$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log); \
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
			sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/$$name.log | head -60; \
			grep 'not hit\|liveness property' $(MODEL_BUILD)/$$name.log; \
			echo "MODEL FAIL $$name ($$states, $$seconds s)"; \
			failed="$$failed $$name"; \
		else \
			echo "MODEL PASS $$name ($$states, $$seconds s)"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "MODEL FAILED:$$failed"; exit 1; fi

# a model's source, in the repository or derived from it
model_source = $(if $(wildcard $(MODEL_DIR)/$(1).m),$(MODEL_DIR)/$(1).m,$(MODEL_BUILD)/$(1).m)

# Each variant breaks one rule with a small edit and must give its
# counterexample. NAME, MODEL, SED, MESSAGE (no commas in any of them).
define model_variant
	@sed -e '$(3)' $(call model_source,$(2)) > $(MODEL_BUILD)/$(1).m
	@! cmp -s $(call model_source,$(2)) $(MODEL_BUILD)/$(1).m || { echo "variant $(1) changed nothing"; exit 1; }
	@$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@! $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { echo "MODEL VARIANT PASSED $(1)"; exit 1; }
	@grep -q '$(4)' $(MODEL_BUILD)/$(1).log || { echo "MODEL VARIANT $(1) failed for another reason"; exit 1; }
	@echo "MODEL VARIANT FAILS AS EXPECTED $(1): $(4)"
endef

model-variants: $(MODEL_BUILD)/cmd_pipeline_slow.m $(MODEL_BUILD)/lane_verdict_wide.m
	@mkdir -p $(MODEL_BUILD)
	$(call model_variant,claim_free_only,cmd_messages,s/assert w.state = FREE | w.state = RETIRED "CLAIM/assert w.state = FREE "CLAIM/,CLAIM of a slot in use)
	$(call model_variant,post_ignores_quarantine,cmd_messages,s/^  if chain\[unit.queue\].quarantined then$$/  if false then/,no open command on a swept queue)
	$(call model_variant,no_merge,cmd_pipeline_slow,s/if j < i & lane\[l\].pdu\[j\].slot = p.slot then/if j < i \& lane[l].pdu[j].slot = p.slot \& p.phase = FOLLOW then/,lookup sees the wrong expected offset)
	$(call model_variant,sweep_before_commits,cmd_pipeline_slow,s/ & !commits_in_flight(x)$$//,commit of a valid lookup did not apply)
	$(call model_variant,claim_free_only_pipeline,cmd_pipeline_slow,s/assert w.state = FREE | w.state = RETIRED "CLAIM/assert w.state = FREE "CLAIM/,CLAIM of a slot in use)
	$(call model_variant,link_next_no_rise,cmd_pipeline,s/^    count_rises(bank_of(s));$$/    if unit.op != LINK_NEXT then count_rises(bank_of(s)); endif;/,direct write over a changed word)
	$(call model_variant,firmware_no_rise,cmd_pipeline,/^  count_rises(bank_of(s));$$/d,direct write over a changed word)
	$(call model_variant,merge_own_count,cmd_pipeline,s/^            p.behind := e.behind;$$/            if p.phase = FOLLOW then p.behind := e.behind; endif;/,direct write over a changed word)
	$(call model_variant,follow_current_count,cmd_pipeline,s/^            p.behind := e.behind;$$/            if p.phase = FOLLOW then p.behind := false; else p.behind := e.behind; endif;/,direct write over a changed word)
	$(call model_variant,count_wraps,cmd_pipeline,s/^            v.behind := true;$$/            v.behind := !v.behind;/,direct write over a changed word)
	$(call model_variant,marks_wait_for_match,lane_verdict,s/^  MARKS_WAIT_FOR_MATCH: false;$$/  MARKS_WAIT_FOR_MATCH: true;/,deadlock)
	$(call model_variant,marks_wait_for_match_wide,lane_verdict_wide,s/^  MARKS_WAIT_FOR_MATCH: false;$$/  MARKS_WAIT_FOR_MATCH: true;/,deadlock)
	$(call model_variant,issue_misses_new_mark,lane_verdict,s/^                       | (take \& decision.queue = in_queue);$$/;/,PDU dropped other than after a fatal PDU of its queue)
	$(call model_variant,no_drop_beside_final,lane_verdict,s/^    dropped := head.quarantined | hit | (take \& decision.queue = head.queue);$$/    dropped := head.quarantined | hit;/,PDU dropped other than after a fatal PDU of its queue)
	$(call model_variant,mark_misses_issued,lane_verdict,s/^          issued\[i\].covered := true;$$/          issued[i].covered := issued[i].covered;/,PDU dropped other than after a fatal PDU of its queue)
	$(call model_variant,event_at_verdict,lane_verdict,s/^  EVENT_AT_VERDICT: false;$$/  EVENT_AT_VERDICT: true;/,every event offered on the event port has its header counted)
	$(call model_variant,event_at_verdict_wide,lane_verdict_wide,s/^  EVENT_AT_VERDICT: false;$$/  EVENT_AT_VERDICT: true;/,every event offered on the event port has its header counted)
	$(call model_variant,sweep_never_advances,top_events,s/^    chain_left := chain_left - 1;$$/    chain_left := chain_left;/,liveness property)
	$(call model_variant,sweep_before_lane_event,top_events,s/^  SWEEP_AFTER_LANE_EVENTS: true;$$/  SWEEP_AFTER_LANE_EVENTS: false;/,sweep event ahead of its lane)
