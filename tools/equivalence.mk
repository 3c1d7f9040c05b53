# Equivalence of each level's last CI netlist (scan stitched, globally placed) to its RTL.
# Include after flow/flow.mk, whose levels, folders and file lists it uses.

EQCHECK_WALL_S ?= 1800
EQCHECK_THREADS ?= 4
CHECKS_DIR ?= $(BUILD)/checks

# slow-corner Liberty of every Vt, then the level's macros
slow_cell_libraries = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
eqcheck_libraries = $(slow_cell_libraries) $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(1) level, $(2) netlist, $(3) work folder; leaves the exit code in $(3)/exit_code.
# The checker refuses links and inputs in its own folder: it runs in the real
# folder, with every input one folder below. These defines are expanded twice
# before the shell sees them, hence the $$$$.
define eqcheck_run
	@rm -rf $(3) && mkdir -p $(3)/in
	$(PIN) gatesyn ref --top $(1) $$(foreach lib,$$(call eqcheck_libraries,$(1)),--lib $$(realpath $$(lib))) \
		$(foreach box,$($(1)_BLACK_BOXES),--blackbox $(box)) --remove-port scan_out \
		--findings $(3)/in/ref.findings -o $(3)/in/ref.v $($(1)_RTL) > $(3)/ref.log 2>&1 \
		|| { tail -20 $(3)/ref.log; exit 1; }
	cp -r $($(1)_DIR)/synth/stages $(3)/in/stages
	tclsh tools/eqcheck_job.tcl $(1) $(2) $(3) $(EQCHECK_WALL_S) $(EQCHECK_THREADS) \
		$$(foreach lib,$$(call eqcheck_libraries,$(1)),$$(realpath $$(lib)))
	cd $$$$(realpath $(3)) && { start=$$$$(date +%s); $(PIN) eqcheck --config job.yaml > run.log 2>&1; \
		echo $$$$? > exit_code; echo $$$$(( $$$$(date +%s) - start )) > wall_s; }
endef

# $(1) level, $(2) netlist, $(3) work folder, $(4) report
define eqcheck_report
	@mkdir -p $(dir $(4))
	@{ echo "equivalence of $(1): $(2) against the RTL"; \
	   echo "exit code $$$$(cat $(3)/exit_code) (0 equivalent, 1 not equivalent, 2 no answer), $$$$(cat $(3)/wall_s) s"; \
	   grep -h -o 'Verdict: .*' $(3)/run.log || echo "no verdict line in $(3)/run.log"; \
	   grep -h '^golden_x\|^clock\|^control_rule\|^constants\|^budget_wall_s' $(3)/job.yaml; } > $(4)
endef

define eqcheck_rules
eqcheck-$(1): $$($(1)_DIR)/6_global_place.odb $$($(1)_DIR)/synth/synth.v
	$(call eqcheck_run,$(1),$$($(1)_DIR)/6_global_place.v,$$($(1)_DIR)/eqcheck)
	$(call eqcheck_report,$(1),$$($(1)_DIR)/6_global_place.v,$$($(1)_DIR)/eqcheck,$(CHECKS_DIR)/eqcheck-$(1).txt)
	@cat $(CHECKS_DIR)/eqcheck-$(1).txt
	@test "$$$$(cat $$($(1)_DIR)/eqcheck/exit_code)" = 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $$($(1)_DIR)/eqcheck/run.log

# the check must refuse the netlist with one gate changed
test-eqcheck-$(1): $$($(1)_DIR)/6_global_place.odb $$($(1)_DIR)/synth/synth.v
	@mkdir -p $$($(1)_DIR)/eqcheck_bad
	tclsh scripts/mutate.tcl gate $$($(1)_DIR)/6_global_place.v $$($(1)_DIR)/eqcheck_bad/6_global_place_bad.v
	$(call eqcheck_run,$(1),$$($(1)_DIR)/eqcheck_bad/6_global_place_bad.v,$$($(1)_DIR)/eqcheck_bad/run)
	$(call eqcheck_report,$(1),$$($(1)_DIR)/eqcheck_bad/6_global_place_bad.v,$$($(1)_DIR)/eqcheck_bad/run,$(CHECKS_DIR)/test-eqcheck-$(1).txt)
	@cat $$($(1)_DIR)/eqcheck_bad/mutation.txt >> $(CHECKS_DIR)/test-eqcheck-$(1).txt
	@cat $(CHECKS_DIR)/test-eqcheck-$(1).txt
	@if [ "$$$$(cat $$($(1)_DIR)/eqcheck_bad/run/exit_code)" = 1 ]; then \
	    echo "test-eqcheck-$(1): the check failed on the changed gate, as it must"; \
	else \
	    echo "test-eqcheck-$(1): the check did not refuse the changed gate"; exit 1; \
	fi

.PHONY: eqcheck-$(1) test-eqcheck-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eqcheck_rules,$(level))))

# tool-neutral names for the rest of the project
$(foreach level,$(LEVELS),$(eval equivalence-$(level): eqcheck-$(level)))
$(foreach level,$(LEVELS),$(eval test-equivalence-$(level): test-eqcheck-$(level)))
.PHONY: $(foreach level,$(LEVELS),equivalence-$(level) test-equivalence-$(level))
