# Clock gate reports of the synthesized netlists and the checks of the gated design.
# Include after flow/flow.mk and tb/bench.mk.

.PHONY: $(foreach level,$(LEVELS),clock-gates-$(level)) test-clock-gates

define clock_gate_rules
$$($(1)_DIR)/synth/clock_gates.txt: $$($(1)_DIR)/synth/synth.v scripts/clock_gates.tcl
	tclsh scripts/clock_gates.tcl $$< > $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

clock-gates-$(1): $$($(1)_DIR)/synth/clock_gates.txt
	@cat $$<
endef
$(foreach level,$(LEVELS),$(eval $(call clock_gate_rules,$(level))))

# The report must refuse a missing netlist, one cut short and one with a
# register that no clock port reaches, all made under build/.
CLOCK_GATES_BAD = $(BUILD)/clock_gates_bad

test-clock-gates: $(pve_lane_DIR)/synth/synth.v
	@rm -rf $(CLOCK_GATES_BAD) && mkdir -p $(CLOCK_GATES_BAD)
	@head -c 1000000 $< > $(CLOCK_GATES_BAD)/cut.v
	@sed '0,/\.CLK(core_clk)/s//.CLK(stray_clk)/' $< > $(CLOCK_GATES_BAD)/unclocked.v
	@cmp -s $< $(CLOCK_GATES_BAD)/unclocked.v && { echo "test-clock-gates: no register clock to break"; exit 1; } || true
	@for netlist in $(CLOCK_GATES_BAD)/missing.v $(CLOCK_GATES_BAD)/cut.v $(CLOCK_GATES_BAD)/unclocked.v; do \
	    if tclsh scripts/clock_gates.tcl $$netlist > /dev/null; then \
	        echo "test-clock-gates: the report passed $$netlist"; exit 1; \
	    fi; \
	done
	@echo "test-clock-gates: the report failed on all three bad inputs, as it must"

# SRAM read window: the bench on models whose read word turns wrong a tenth
# of a cycle after the next edge, so that no read may rely on a word that a
# macro holds, or drives unknown, after a cycle without an access
SRAM_WINDOW_BUILD = $(BUILD)/sram_window
SRAM_WINDOW_BINARY = $(SRAM_WINDOW_BUILD)/pve_tb
SRAM_WINDOW_MODELS = $(sort $(wildcard tb/sram_window/*.v))
# a hold that ends before the next edge, which the bench must fail
SRAM_WINDOW_SHORT_NS = 0.45

$(SRAM_WINDOW_BINARY): $(BENCH_FILES) $(BENCH_SOURCES) $(SRAM_WINDOW_MODELS)
	@mkdir -p $(SRAM_WINDOW_BUILD)
	@sed -e 's/\#.*//' $(BENCH_FILES) | grep -v '^rtl/models/' > $(SRAM_WINDOW_BUILD)/files.f
	@printf '%s\n' $(SRAM_WINDOW_MODELS) >> $(SRAM_WINDOW_BUILD)/files.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
		-j $(BENCH_JOBS) --top-module pve_tb -f $(SRAM_WINDOW_BUILD)/files.f \
		--Mdir $(SRAM_WINDOW_BUILD)/obj -o $(abspath $@) > $(SRAM_WINDOW_BUILD)/build.log 2>&1 \
		|| { tail -20 $(SRAM_WINDOW_BUILD)/build.log; exit 1; }

# $(1) run, $(2) extra plusargs, $(3) log; prints the run's last line
sram_window_run = plusargs=$$(echo "+$(1)" | sed 's/,/ +/g'); \
	$(SRAM_WINDOW_BINARY) $$plusargs $(2) +direct_checker +verilator+rand+reset+2 +verilator+seed+11 \
		+period_ns=$(BENCH_PERIOD) > $(3) 2>&1; \
	last=$$(grep -v '^- ' $(3) | tail -n 1)

sram-window: $(SRAM_WINDOW_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(SRAM_WINDOW_BUILD)/$$(echo $$run | tr '=,' '_-').log; \
		$(call sram_window_run,$$run,,$$log); \
		printf '%-24s %s\n' "$$run" "$$last"; \
		[ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	[ $$failed = 0 ] && echo "sram-window: PASS" || { echo "sram-window: FAIL"; exit 1; }

test-sram-window: $(SRAM_WINDOW_BINARY)
	@failed=0; \
	for run in test=workload test=registers; do \
		log=$(SRAM_WINDOW_BUILD)/short_$$(echo $$run | tr '=,' '_-').log; \
		$(call sram_window_run,$$run,+sram_hold_ns=$(SRAM_WINDOW_SHORT_NS),$$log); \
		printf '%-24s %s\n' "$$run, hold $(SRAM_WINDOW_SHORT_NS) ns" "$$last"; \
		[ "$$last" = "BENCH PASS" ] && failed=1; \
	done; \
	[ $$failed = 0 ] && echo "test-sram-window: both runs failed on the short hold, as they must" \
		|| { echo "test-sram-window: a run passed with the short hold"; exit 1; }

.PHONY: sram-window test-sram-window
