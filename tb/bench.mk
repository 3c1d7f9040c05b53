# Testbench runs on the RTL

BENCH_BUILD ?= $(BUILD)/bench
BENCH_LIST := tb/pve_tb.f
BENCH_FILES := $(BENCH_BUILD)/files.f
BENCH_SOURCES := $(shell sed -e 's/\#.*//' $(BENCH_LIST))
BENCH_PERIOD ?= 0.909
BENCH_JOBS ?= 4
# extra simulator defines, such as +define+PVE_DIRECT_CHECK_CORRUPT
BENCH_DEFINES ?=

# one entry a run, as the sign-off configurations list them. The levels
# differ only in the test that follows the sweep test.
BENCH_RUNS ?= \
	test=workload \
	test=headers \
	test=lookup \
	test=errors+pad \
	test=cmdcheck \
	test=ddgst \
	test=sweep+burst \
	test=sweep+burst_all_lanes \
	test=chains \
	test=queues \
	test=registers \
	test=resets \
	test=random,seed=7

BENCH_BINARY := $(BENCH_BUILD)/verilator/pve_tb

.PHONY: bench bench-four-state

# every RTL file must be in the bench's list
BENCH_RTL := $(wildcard rtl/lib/*.v rtl/models/*.v rtl/lane/*.v rtl/top/*.v)
BENCH_UNLISTED := $(filter-out $(BENCH_SOURCES),$(BENCH_RTL))

$(BENCH_FILES): $(BENCH_LIST)
	@mkdir -p $(dir $@)
	sed -e 's/\#.*//' -e '/^ *$$/d' $(BENCH_LIST) > $@

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_SOURCES)
	@[ -z "$(BENCH_UNLISTED)" ] || { echo "not in $(BENCH_LIST): $(BENCH_UNLISTED)"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
		-j $(BENCH_JOBS) --top-module pve_tb $(BENCH_DEFINES) -f $(BENCH_FILES) \
		--Mdir $(BENCH_BUILD)/verilator/obj -o $(abspath $(BENCH_BINARY)) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
		|| { tail -20 $(BENCH_BUILD)/verilator/build.log; exit 1; }

# every run from a random start state; the last line of each run must be BENCH PASS
# Runs here pass +direct_checker, because this file list binds the direct-write
# checker and a run without it must fail.
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(BENCH_BUILD)/verilator/$$(echo $$run | tr '=,' '_-').log; \
		start=$$(date +%s%N); \
		$(BENCH_BINARY) $$plusargs +direct_checker +verilator+rand+reset+2 +verilator+seed+11 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		printf '%-28s %6d ms  %s\n' "$$run" "$$milliseconds" "$$last"; \
		[ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# the same runs in four states; tools/ defines SIM_RUN as a function of the
# file list, the top and the seed
bench-four-state:
	@[ -n "$(SIM_RUN)" ] || { echo "SIM_RUN is not defined in tools/"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(BENCH_BUILD)/four_state/$$(echo $$run | tr '=,' '_-').log; \
		start=$$(date +%s%N); \
		$(call SIM_RUN,$(BENCH_FILES),pve_tb,1) $$plusargs +direct_checker +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v '^- \|warning' $$log | tail -n 1); \
		printf '%-28s %6d ms  %s\n' "$$run" "$$milliseconds" "$$last"; \
		[ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# The spaced pad check must fail on a copy of the RTL in which entry 3 of
# every one-bit FIFO of the lane is written in every cycle. The pad test runs
# alone, because the errors test that precedes it in the sign-off list
# already stops on this fault.
PAD_FAULT_BUILD = $(BUILD)/pad_fault
PAD_FAULT_BINARY = $(PAD_FAULT_BUILD)/pve_tb

$(PAD_FAULT_BINARY): $(BENCH_FILES) $(BENCH_SOURCES)
	@mkdir -p $(PAD_FAULT_BUILD)
	@sed 's/^                    if (write \&\& (write_index == entry)) begin$$/                    if ((write \&\& (write_index == entry)) || ((WIDTH == 1) \&\& (DEPTH > 3) \&\& (entry == 3))) begin/' \
		rtl/lane/lane_fifo.v > $(PAD_FAULT_BUILD)/lane_fifo.v
	@cmp -s rtl/lane/lane_fifo.v $(PAD_FAULT_BUILD)/lane_fifo.v && { echo "test-bench-pad: nothing to change"; exit 1; } || true
	@sed 's#^rtl/lane/lane_fifo.v#$(PAD_FAULT_BUILD)/lane_fifo.v#' $(BENCH_FILES) > $(PAD_FAULT_BUILD)/files.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
		-j $(BENCH_JOBS) --top-module pve_tb -f $(PAD_FAULT_BUILD)/files.f \
		--Mdir $(PAD_FAULT_BUILD)/obj -o $(abspath $@) > $(PAD_FAULT_BUILD)/build.log 2>&1 \
		|| { tail -20 $(PAD_FAULT_BUILD)/build.log; exit 1; }

test-bench-pad: $(PAD_FAULT_BINARY)
	@$(PAD_FAULT_BINARY) +test=pad +direct_checker +verilator+rand+reset+2 +verilator+seed+11 \
		+period_ns=$(BENCH_PERIOD) > $(PAD_FAULT_BUILD)/pad.log 2>&1; \
	last=$$(grep -v '^- ' $(PAD_FAULT_BUILD)/pad.log | tail -n 1); \
	grep -m 3 '^MISMATCH' $(PAD_FAULT_BUILD)/pad.log; \
	if [ "$$last" != "BENCH PASS" ] && grep -q '^CHECK pad_spaced FAIL' $(PAD_FAULT_BUILD)/pad.log; then \
		echo "test-bench-pad: the spaced pad check failed on the changed FIFO, as it must"; \
	else \
		echo "test-bench-pad: the spaced pad check did not fail on the changed FIFO"; exit 1; \
	fi

.PHONY: test-bench-pad

# Each lane checker must fail on a copy of the RTL with a fault planted for
# it. The copies keep their faults off unless a run names one (+fault=NAME),
# so one build serves every case, and a run without a fault must pass. Each
# entry is fault:test:rule, and the first lane check message of the run must
# name the rule. One case runs again in four states, where an $error does not
# stop the run.
LANE_FAULT_BUILD = $(BUILD)/lane_faults
LANE_FAULT_BINARY = $(LANE_FAULT_BUILD)/pve_tb
LANE_FAULT_UNITS = lane_qctx lane_hdr lane_fifo lane_qbuf lane_outq lane_rx lane_cmd lane_dly
LANE_FAULTS ?= \
	qctx_extra_read:registers:qctx_engine \
	hdr_check_every_cycle:headers:hdr_record \
	fifo_entry_every_cycle:pad:fifo_order \
	qbuf_access_on_pop:queues:qbuf_sram \
	outq_no_direct:headers:outq_load \
	outq_refill_ignores_hold:headers:outq_load \
	rx_load_every_cycle:headers:rx_hold \
	cmd_no_bank_hold:headers:cmd_bank \
	dly_entry_not_written:headers:dly_order \
	hdr_second_not_captured:headers:hdr_capture \
	hdr_lookup_at_first:headers:hdr_lookup \
	qctx_word_from_other_bank:headers:qctx_pdu_read \
	qctx_mark_wrong_bit:errors:qctx_data \
	qctx_clear_nonzero:registers:qctx_clear \
	qbuf_pop_when_empty:queues:qbuf_count \
	qbuf_read_early:queues:qbuf_read \
	dly_reload_while_waiting:ddgst:dly_hold \
	rx_verdict_over_limit:headers:rx_credits \
	rx_wrong_qid:headers:rx_beat \
	fifo_full_at_one:headers:fifo_flags \
	cmd_sweep_reload:queues:port_hold \
	cmd_pop_empty_answers:headers:fifo_underflow \
	outq_refill_wrong_entry:headers:outq_order \
	rx_ready_while_clearing:headers:rx_ready \
	rx_ready_late:headers:fifo_overflow \
	rx_beat_dropped:headers:rx_buffer \
	outq_full_ignores_hold:headers:outq_flags \
	cmd_event_queue_overrun:queues:outq_overflow \
	cmd_mark_qid_overwritten:queues:qctx_mark

$(LANE_FAULT_BINARY): $(BENCH_FILES) $(BENCH_SOURCES) tb/plant_lane_faults.sh
	@rm -rf $(LANE_FAULT_BUILD)
	@mkdir -p $(LANE_FAULT_BUILD)
	tb/plant_lane_faults.sh $(LANE_FAULT_BUILD)/rtl
	@cp $(BENCH_FILES) $(LANE_FAULT_BUILD)/files.f
	@for unit in $(LANE_FAULT_UNITS); do \
		sed -i "s#^rtl/lane/$$unit.v\$$#$(LANE_FAULT_BUILD)/rtl/$$unit.v#" $(LANE_FAULT_BUILD)/files.f; \
	done
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
		-j $(BENCH_JOBS) --top-module pve_tb -f $(LANE_FAULT_BUILD)/files.f \
		--Mdir $(LANE_FAULT_BUILD)/obj -o $(abspath $@) > $(LANE_FAULT_BUILD)/build.log 2>&1 \
		|| { tail -20 $(LANE_FAULT_BUILD)/build.log; exit 1; }

test-lane-checks: $(LANE_FAULT_BINARY)
	@failed=0; \
	log=$(LANE_FAULT_BUILD)/no_fault.log; \
	$(LANE_FAULT_BINARY) +test=headers +direct_checker +verilator+rand+reset+2 +verilator+seed+11 \
		+period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	printf '%-26s %-10s %s\n' "no fault" headers "$$last"; \
	[ "$$last" = "BENCH PASS" ] || failed=1; \
	for entry in $(LANE_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; rule=$${rest#*:}; \
		log=$(LANE_FAULT_BUILD)/$$fault.log; \
		$(LANE_FAULT_BINARY) +test=$$test +fault=$$fault +direct_checker +verilator+rand+reset+2 \
			+verilator+seed+11 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		first=$$(grep -m 1 -o 'lane check [a-z_]*' $$log | sed 's/lane check //'); \
		if [ "$$last" != "BENCH PASS" ] && [ "$$first" = "$$rule" ]; then \
			printf '%-26s %-10s fails on %s, as it must\n' "$$fault" "$$test" "$$rule"; \
		else \
			printf '%-26s %-10s did not fail on %s (first lane check: %s; last line: %s)\n' \
				"$$fault" "$$test" "$$rule" "$${first:-none}" "$$last"; \
			failed=1; \
		fi; \
	done; \
	if [ -n "$(SIM_RUN)" ]; then \
		log=$(LANE_FAULT_BUILD)/four_state.log; \
		$(call SIM_RUN,$(LANE_FAULT_BUILD)/files.f,pve_tb,1) +test=headers +fault=hdr_check_every_cycle \
			+direct_checker +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		last=$$(grep -v '^- \|warning' $$log | tail -n 1); \
		if [ "$$last" != "BENCH PASS" ] && grep -q 'lane check hdr_record' $$log; then \
			printf '%-26s %-10s fails on hdr_record in four states, as it must\n' hdr_check_every_cycle headers; \
		else \
			printf '%-26s %-10s did not fail in four states (last line: %s)\n' hdr_check_every_cycle headers "$$last"; \
			failed=1; \
		fi; \
	else \
		echo "test-lane-checks: SIM_RUN is not defined in tools/, so the four-state case did not run"; \
		failed=1; \
	fi; \
	exit $$failed

.PHONY: test-lane-checks

# The bench runs and the lane checkers' planted faults on the ECO's patched
# copy of the RTL, bench and model (flow/eco.mk). Make runs this file again
# inside the copy, so that its file list, units and fault script are the
# copy's own. One more fault there is planted in the unit that the ECO
# changed, on a line that the release sources do not have, and two more
# fail the cases of a full buffer popped as a header is written and of a
# core reset while an event waits for its header.
ECO_BENCH_BUILD = $(abspath $(ECO_DIR))/bench
ECO_LANE_FAULTS = $(LANE_FAULTS) \
	cmd_event_ignores_header:ddgst:event_header \
	qbuf_full_before_pop:ddgst:qbuf_count \
	cmd_kept_count_not_reset:resets:event_header
ECO_BENCH_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk SHELL=$(SHELL) \
	BUILD=$(ECO_BENCH_BUILD) BENCH_JOBS=$(BENCH_JOBS) BENCH_PERIOD=$(BENCH_PERIOD) SIM_RUN='$(value SIM_RUN)'

eco-bench: $(ECO_SRC)/.done
	@$(ECO_BENCH_MAKE) bench

eco-bench-four-state: $(ECO_SRC)/.done
	@$(ECO_BENCH_MAKE) bench-four-state

eco-test-lane-checks: $(ECO_SRC)/.done
	@$(ECO_BENCH_MAKE) test-lane-checks LANE_FAULTS="$(ECO_LANE_FAULTS)"

.PHONY: eco-bench eco-bench-four-state eco-test-lane-checks

# The fault script must stop when one edit of a fault changes nothing while
# the fault's other edits apply. On a copy of the lane sources in which the
# rx buffer's full output drives a net of another name, the last edit of
# rx_beat_dropped finds nothing and its buffer_full would be left undriven,
# so the script must stop and name that edit.
PLANT_STALE_BUILD = $(BUILD)/plant_stale

test-plant-faults:
	@rm -rf $(PLANT_STALE_BUILD)
	@mkdir -p $(PLANT_STALE_BUILD)
	@cp -r rtl/lane $(PLANT_STALE_BUILD)/source
	@sed -i 's/^        \.full      ()$$/        .full      (buffer_at_limit)/' $(PLANT_STALE_BUILD)/source/lane_rx.v
	@! cmp -s rtl/lane/lane_rx.v $(PLANT_STALE_BUILD)/source/lane_rx.v || { echo "test-plant-faults: nothing to change in lane_rx"; exit 1; }
	@if tb/plant_lane_faults.sh $(PLANT_STALE_BUILD)/rtl $(PLANT_STALE_BUILD)/source > $(PLANT_STALE_BUILD)/plant.log 2>&1; then \
		echo "test-plant-faults: the script passed a fault with an edit that changed nothing"; exit 1; \
	fi
	@cat $(PLANT_STALE_BUILD)/plant.log
	@grep -q '^plant_lane_faults: rx_beat_dropped edit 4 of 4 changed nothing in $(PLANT_STALE_BUILD)/source/lane_rx.v$$' $(PLANT_STALE_BUILD)/plant.log \
		|| { echo "test-plant-faults: the script failed for another reason"; exit 1; }
	@echo "test-plant-faults: the script stopped on the edit that changed nothing, as it must"

.PHONY: test-plant-faults
