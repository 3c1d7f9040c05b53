# The project's own checks for make signoff: scan shift, unknowns after reset, the
# targets that sign-off does not judge, and withdrawn macros. Include after
# flow/flow.mk, tools/checks.mk and tools/equivalence.mk. Each check writes a short
# report under $(CHECKS_DIR), and each test-* target shows its check failing on
# a bad input made under build/.

CHECKS_DIR ?= $(BUILD)/checks
# the stage whose database and netlist sign-off reads, the last of the flow,
# the folder that holds each level's, and the copy of the RTL that they
# implement; the ECO's checks set all three
CHECK_STAGE ?= $(LAST_STAGE)
CHECK_BUILD ?= $(BUILD)
CHECK_RTL ?= .
# the target that writes each level's routed cells by class
CHECK_CLASSES ?= cell-classes

CELL_MODEL_FILES = $(CHECKS_DIR)/models/cells.v $(CHECKS_DIR)/models/icg.v tb/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard rtl/models/*.v))

.PHONY: signoff-checks test-signoff-checks withdrawn

signoff-checks: $(foreach level,$(LEVELS),scan-$(level) xcheck-$(level) targets-$(level) release-targets-$(level)) withdrawn flat-timing
test-signoff-checks: $(foreach level,$(LEVELS),test-scan-$(level)) test-xcheck-pve_lane $(foreach level,$(LEVELS),test-targets-$(level) test-release-targets-$(level)) test-flat-timing

# every clock gate the layout may size to
$(CHECKS_DIR)/models/icg.v: scripts/icg_models.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/icg_models.tcl $@

$(CHECKS_DIR)/models/cells.v: $(PLATFORM_DIR)/.done
	@mkdir -p $(dir $@)
	$(CELL_MODELS_RUN) $@ > $(dir $@)models.log 2>&1 || { tail -5 $(dir $@)models.log; exit 1; }

# One simulation check as a single shell command, which fails unless the simulator
# exits 0 and prints the pass line: $(1) check, $(2) folder holding files.f,
# $(3) top, $(4) pass line, $(5) report, $(6) lines put ahead of the log's.
define check_sim
( start=$$$$(date +%s); $(call CHECK_SIM_RUN,$(2)/files.f,$(3)) > $(2)/sim.log 2>&1; status=$$$$?; \
  seconds=$$$$(( $$$$(date +%s) - start )); \
  { cat $(6); grep -v -i warning $(2)/sim.log | grep -v '^ *Time:' | tail -n 40; \
    echo "simulator exit $$$$status, $$$$seconds s"; } > $(5); \
  if [ $$$$status = 0 ] && grep -q -x '$(4)' $(2)/sim.log; then \
      echo "$(1): PASS ($$$$seconds s), $(5)"; \
  else \
      tail -n 25 $(5); echo "$(1): FAIL, $(5)"; exit 1; \
  fi )
endef

# scan shift through every chain of the level's netlist, the top's lanes included
define scan_rules
$(1)_SCAN_DIR = $(CHECKS_DIR)/scan/$(1)
$(1)_SCAN_BLOCKS = $(foreach box,$($(1)_BLACK_BOXES),$(box)=$(CHECKS_DIR)/scan/$(box)/chains.txt)
$(1)_SCAN_NETLISTS = $(foreach box,$($(1)_BLACK_BOXES),$(CHECK_BUILD)/$(box)/$(CHECK_STAGE).v) $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).v
$(1)_SCAN_STUBS = $(foreach box,$($(1)_BLACK_BOXES),$(CHECKS_DIR)/scan/$(box)/physical_cells.v)

scan-$(1): $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).odb $(CHECKS_DIR)/models/cells.v $(CHECKS_DIR)/models/icg.v $(foreach box,$($(1)_BLACK_BOXES),scan-$(box))
	@rm -rf $$($(1)_SCAN_DIR) && mkdir -p $$($(1)_SCAN_DIR)
	tclsh scripts/scan_shift.tcl $(1) $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).v $$($(1)_SCAN_DIR) $$($(1)_SCAN_BLOCKS)
	@printf '%s\n' $(CELL_MODEL_FILES) $$($(1)_SCAN_STUBS) $$($(1)_SCAN_DIR)/physical_cells.v \
		$$($(1)_SCAN_NETLISTS) $$($(1)_SCAN_DIR)/scan_shift_tb.sv > $$($(1)_SCAN_DIR)/files.f
	@$(call check_sim,scan-$(1),$$($(1)_SCAN_DIR),scan_shift_tb,SCAN SHIFT PASS,$(CHECKS_DIR)/scan-$(1).txt,$$($(1)_SCAN_DIR)/chains.txt)

# the shift must break where one flop's scan enable is tied low
test-scan-$(1): $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).odb $(CHECKS_DIR)/models/cells.v $(CHECKS_DIR)/models/icg.v $(foreach box,$($(1)_BLACK_BOXES),scan-$(box))
	@rm -rf $$($(1)_SCAN_DIR)_bad && mkdir -p $$($(1)_SCAN_DIR)_bad
	tclsh scripts/mutate.tcl scan_enable $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).v $$($(1)_SCAN_DIR)_bad/netlist_bad.v
	tclsh scripts/scan_shift.tcl $(1) $$($(1)_SCAN_DIR)_bad/netlist_bad.v $$($(1)_SCAN_DIR)_bad $$($(1)_SCAN_BLOCKS)
	@printf '%s\n' $(CELL_MODEL_FILES) $$($(1)_SCAN_STUBS) $$($(1)_SCAN_DIR)_bad/physical_cells.v \
		$$(filter-out $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).v,$$($(1)_SCAN_NETLISTS)) $$($(1)_SCAN_DIR)_bad/netlist_bad.v \
		$$($(1)_SCAN_DIR)_bad/scan_shift_tb.sv > $$($(1)_SCAN_DIR)_bad/files.f
	@if $(call check_sim,scan-$(1) on a bad input,$$($(1)_SCAN_DIR)_bad,scan_shift_tb,SCAN SHIFT PASS,$(CHECKS_DIR)/test-scan-$(1).txt,$$($(1)_SCAN_DIR)_bad/chains.txt) \
		> $$($(1)_SCAN_DIR)_bad/check.log 2>&1; then \
	    cat $$($(1)_SCAN_DIR)_bad/check.log; echo "test-scan-$(1): the check passed a bad input"; exit 1; \
	else \
	    cat $$($(1)_SCAN_DIR)_bad/mutation.txt >> $(CHECKS_DIR)/test-scan-$(1).txt; \
	    tail -n 4 $$($(1)_SCAN_DIR)_bad/check.log; \
	    echo "test-scan-$(1): the check failed on the bad input, as it must"; \
	fi
.PHONY: scan-$(1) test-scan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# four-state run of the RTL: no control output unknown after reset
define xcheck_rules
$(1)_XCHECK_DIR = $(CHECKS_DIR)/xcheck/$(1)
$(1)_XCHECK_RTL = $(addprefix $(CHECK_RTL)/,$(sort $(wildcard rtl/lib/*.v) $(wildcard rtl/lane/*.v) $(if $(filter pve_top,$(1)),$(wildcard rtl/top/*.v))))

xcheck-$(1):
	@rm -rf $$($(1)_XCHECK_DIR) && mkdir -p $$($(1)_XCHECK_DIR)
	$(PORTS_RUN) $(1) $$($(1)_XCHECK_RTL) > $$($(1)_XCHECK_DIR)/ports.json 2> $$($(1)_XCHECK_DIR)/ports.log \
		|| { tail -5 $$($(1)_XCHECK_DIR)/ports.log; exit 1; }
	tclsh scripts/reset_xcheck.tcl $(1) $$($(1)_XCHECK_DIR)/ports.json $$($(1)_XCHECK_DIR)
	@printf '%s\n' $$($(1)_XCHECK_RTL) $(sort $(wildcard rtl/models/*.v)) tb/cells/ICGx1_ASAP7_75t_R.v \
		$$($(1)_XCHECK_DIR)/reset_xcheck_tb.sv > $$($(1)_XCHECK_DIR)/files.f
	@$(call check_sim,xcheck-$(1),$$($(1)_XCHECK_DIR),reset_xcheck_tb,RESET XCHECK PASS,$(CHECKS_DIR)/xcheck-$(1).txt,/dev/null)

# the check must refuse the lane with the reset of dma_valid removed
test-xcheck-$(1): xcheck-$(1)
	@rm -rf $$($(1)_XCHECK_DIR)_bad && mkdir -p $$($(1)_XCHECK_DIR)_bad
	tclsh scripts/mutate.tcl reset $(CHECK_RTL)/rtl/lane/lane_tx.v $$($(1)_XCHECK_DIR)_bad/lane_tx.v dma_valid
	@sed 's|^$(CHECK_RTL)/rtl/lane/lane_tx.v$$$$|$$($(1)_XCHECK_DIR)_bad/lane_tx.v|' $$($(1)_XCHECK_DIR)/files.f > $$($(1)_XCHECK_DIR)_bad/files.f
	@if $(call check_sim,xcheck-$(1) on a bad input,$$($(1)_XCHECK_DIR)_bad,reset_xcheck_tb,RESET XCHECK PASS,$(CHECKS_DIR)/test-xcheck-$(1).txt,/dev/null) \
		> $$($(1)_XCHECK_DIR)_bad/check.log 2>&1; then \
	    cat $$($(1)_XCHECK_DIR)_bad/check.log; echo "test-xcheck-$(1): the check passed a bad input"; exit 1; \
	else \
	    cat $$($(1)_XCHECK_DIR)_bad/mutation.txt >> $(CHECKS_DIR)/test-xcheck-$(1).txt; \
	    tail -n 4 $$($(1)_XCHECK_DIR)_bad/check.log; \
	    echo "test-xcheck-$(1): the check failed on the bad input, as it must"; \
	fi
.PHONY: xcheck-$(1) test-xcheck-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call xcheck_rules,$(level))))

# utilisation, channels and SLVT share, read from the level's database
define targets_rules
targets-$(1): $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).odb
	@mkdir -p $(CHECKS_DIR)/targets
	@LEVEL=$(1) IN_DB=$$< REPORT=$(CHECKS_DIR)/targets-$(1).txt $(PNR_RUN) scripts/check_targets.tcl \
		> $(CHECKS_DIR)/targets/$(1).log 2>&1; status=$$$$?; \
	grep -v '^generated-by\|^read ' $(CHECKS_DIR)/targets/$(1).log; \
	[ $$$$status = 0 ] && grep -q -x 'check_targets: PASS' $(CHECKS_DIR)/targets-$(1).txt

# a copy with a third of the cells in SLVT, the lane's core taller and the top's last lane moved
test-targets-$(1): $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).odb
	@mkdir -p $(CHECKS_DIR)/targets
	@LEVEL=$(1) IN_DB=$$< OUT_DB=$(CHECKS_DIR)/targets/$(1)_bad.odb $(PNR_RUN) scripts/bad_targets.tcl \
		> $(CHECKS_DIR)/targets/$(1)_bad_input.log 2>&1 || { tail -5 $(CHECKS_DIR)/targets/$(1)_bad_input.log; exit 1; }
	@if LEVEL=$(1) IN_DB=$(CHECKS_DIR)/targets/$(1)_bad.odb REPORT=$(CHECKS_DIR)/test-targets-$(1).txt \
		$(PNR_RUN) scripts/check_targets.tcl > $(CHECKS_DIR)/targets/$(1)_bad.log 2>&1; then \
	    echo "test-targets-$(1): the check passed a bad input"; exit 1; \
	else \
	    grep 'bad_targets:' $(CHECKS_DIR)/targets/$(1)_bad_input.log >> $(CHECKS_DIR)/test-targets-$(1).txt; \
	    grep 'MISS\|check_targets' $(CHECKS_DIR)/targets/$(1)_bad.log; \
	    echo "test-targets-$(1): the check failed on the bad input, as it must"; \
	fi
.PHONY: targets-$(1) test-targets-$(1)

# release 1.3's cell targets, read from the routed cell classes
release-targets-$(1): $(CHECK_CLASSES)-$(1)
	@mkdir -p $(CHECKS_DIR)/targets
	tclsh scripts/check_release_targets.tcl $(1) $(CHECK_BUILD)/$(1)/reports/cell_classes.rpt $(CHECKS_DIR)/release-targets-$(1).txt

# a copy of the report with the level's buffer class at 99,999 cells, over any target
test-release-targets-$(1): $(CHECK_CLASSES)-$(1)
	@mkdir -p $(CHECKS_DIR)/targets
	@awk -v level=$(1) 'BEGIN { class = (level == "pve_lane") ? "hold buffers" : "setup and slew repair buffers" } \
		{ if (index($$$$0, class) == 1 && $$$$NF ~ /^[0-9]+$$$$/) { $$$$0 = sprintf("%-34s %8d", class, 99999); \
		  print "bad input: " $$$$0 > "/dev/stderr" } print }' \
		$(CHECK_BUILD)/$(1)/reports/cell_classes.rpt > $(CHECKS_DIR)/targets/$(1)_bad_classes.rpt 2> $(CHECKS_DIR)/targets/$(1)_bad_classes.log
	@grep -q '^bad input: ' $(CHECKS_DIR)/targets/$(1)_bad_classes.log || { echo "test-release-targets-$(1): no bad input made"; exit 1; }
	@if tclsh scripts/check_release_targets.tcl $(1) $(CHECKS_DIR)/targets/$(1)_bad_classes.rpt \
		$(CHECKS_DIR)/test-release-targets-$(1).txt > $(CHECKS_DIR)/targets/$(1)_bad_release.log 2>&1; then \
	    echo "test-release-targets-$(1): the check passed a bad input"; exit 1; \
	else \
	    cat $(CHECKS_DIR)/targets/$(1)_bad_classes.log >> $(CHECKS_DIR)/test-release-targets-$(1).txt; \
	    grep 'MISS\|check_release_targets' $(CHECKS_DIR)/targets/$(1)_bad_release.log; \
	    echo "test-release-targets-$(1): the check failed on the bad input, as it must"; \
	fi
.PHONY: release-targets-$(1) test-release-targets-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call targets_rules,$(level))))

# no withdrawn macro in any source, netlist, library or layout of the tree and build/
withdrawn:
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); scripts/check_withdrawn.sh > $(CHECKS_DIR)/withdrawn.txt 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" >> $(CHECKS_DIR)/withdrawn.txt; \
	tail -n 3 $(CHECKS_DIR)/withdrawn.txt; exit $$status

# Flat timing of pve_top with the lanes' netlist and SPEF under each instance:
# setup at the slow corner and hold at the fast one, each mode and corner a
# session of its own. Each session also lists the earliest arrival at every
# group of lane inputs against the lane's mean register clock arrival, which
# the lane's minimum input delays come from. PERIOD_CUT (ps) shortens
# core_clk for the check's test.
FLAT_TIMING_DIR = $(CHECKS_DIR)/flat_timing
FLAT_TIMING_SESSIONS = func_slow shift_slow func_fast shift_fast
FLAT_TIMING_INPUTS = $(foreach level,$(LEVELS),$(CHECK_BUILD)/$(level)/$(CHECK_STAGE).v \
	$(foreach corner,slow fast,$(CHECK_BUILD)/$(level)/$(CHECK_STAGE)_$(corner).spef)) $(wildcard constraints/*.sdc)

# $(1) session list, $(2) folder, $(3) report, $(4) environment
define flat_timing_run
( status=0; mkdir -p $(2); rm -f $(3); \
  for session in $(1); do \
      mode=$${session%_*}; corner=$${session#*_}; \
      PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(CHECK_BUILD) STAGE=$(CHECK_STAGE) MODE=$$mode CORNER=$$corner OUT_DIR=$(2) $(4) \
	  $(PNR_RUN) scripts/flat_timing.tcl -log $(2)/$$session.log > /dev/null 2>&1 || status=1; \
      grep -q -x "flat_timing $$mode $$corner: PASS" $(2)/$$session.txt 2>/dev/null || status=1; \
      [ -s $(2)/$$session.txt ] || echo "flat_timing $$mode $$corner: FAIL, no report ($(2)/$$session.log)" > $(2)/$$session.txt; \
  done; \
  { grep -h '^func \|^shift ' $(foreach session,$(1),$(2)/$(session).txt); echo; \
    cat $(foreach session,$(1),$(2)/$(session).txt); \
    for session in $(1); do [ -f $(2)/$${session}_paths.txt ] && { echo; echo "== $$session"; cat $(2)/$${session}_paths.txt; }; done; \
    echo; echo "flat_timing: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; } > $(3); \
  sed -n '/^$$/q;p' $(3); grep ': FAIL\|^flat_timing:' $(3); exit $$status )
endef

flat-timing: $(FLAT_TIMING_INPUTS)
	@$(call flat_timing_run,$(FLAT_TIMING_SESSIONS),$(FLAT_TIMING_DIR),$(CHECKS_DIR)/flat_timing.txt,)

# core_clk 100 ps short must fail setup at the slow corner
test-flat-timing: $(FLAT_TIMING_INPUTS)
	@if $(call flat_timing_run,func_slow,$(FLAT_TIMING_DIR)_bad,$(CHECKS_DIR)/test-flat-timing.txt,PERIOD_CUT=100) \
		> $(FLAT_TIMING_DIR)_bad.log 2>&1; then \
	    cat $(FLAT_TIMING_DIR)_bad.log; echo "test-flat-timing: the check passed a bad input"; exit 1; \
	else \
	    cat $(FLAT_TIMING_DIR)_bad.log; \
	    echo "test-flat-timing: the check failed on the bad input, as it must"; \
	fi
.PHONY: flat-timing test-flat-timing
