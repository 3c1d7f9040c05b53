# Tool parts of the functional ECO; included by flow/eco.mk after its level
# folders are set

# the layout tool's own settings for the ECO's repair, beside PNR_TOOL_SETTINGS
export PNR_TOOL_ECO_SETTINGS = tools/laypnr_eco_settings.tcl

# Registers that the ECO changes: the frozen synthesized netlist against the
# new one, by the equivalence checker

ECO_COMPARE_WALL_S ?= 1200

# slow-corner Liberty of every Vt, the level's macros and its hardened blocks
eco_compare_libraries = $(slow_cell_libraries) $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	$(foreach block,$($(1)_BLACK_BOXES),$(BUILD)/$(block)/views/$(block)_slow.lib)

# A level whose netlist did not change needs no comparison. The checker
# refuses links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below.
define eco_compare_rules
$$($(1)_ECO_DIR)/compare/changes.txt: $$(call hashes,$$($(1)_DIR)/synth/synth.v $$($(1)_ECO_DIR)/synth/synth.v \
		tools/eco_compare_job.tcl tools/eco_compare_points.tcl designs/$(1).json)
	@rm -rf $$($(1)_ECO_DIR)/compare && mkdir -p $$($(1)_ECO_DIR)/compare
	if cmp -s $$($(1)_DIR)/synth/synth.v $$($(1)_ECO_DIR)/synth/synth.v; then \
	    echo "eco compare: $(1) netlist unchanged"; : > $$@; \
	else \
	    tclsh tools/eco_compare_job.tcl $(1) $$($(1)_DIR)/synth/synth.v $$($(1)_ECO_DIR)/synth/synth.v \
		$$($(1)_ECO_DIR)/compare/run $(ECO_COMPARE_WALL_S) $(THREADS) \
		$$(foreach lib,$$(call eco_compare_libraries,$(1)),$$(realpath $$(lib))) || exit 1; \
	    ( cd $$$$(realpath $$($(1)_ECO_DIR)/compare/run) || exit 1; \
		$(PIN) eqcheck --config job.yaml > run.log 2>&1; echo $$$$? > exit_code ) || exit 1; \
	    tclsh tools/eco_compare_points.tcl $$($(1)_ECO_DIR)/compare/run $$@.part \
		|| { tail -5 $$($(1)_ECO_DIR)/compare/run/run.log; exit 1; }; \
	    mv $$@.part $$@; \
	fi
eco-compare-$(1): $$($(1)_ECO_DIR)/compare/changes.txt

# The list's check on a bad input: the same job with a search budget too
# small to decide every point has to fail as incomplete.
test-eco-compare-$(1): $$($(1)_ECO_DIR)/compare/changes.txt
	@test -f $$($(1)_ECO_DIR)/compare/run/job.yaml || { echo "test-eco-compare-$(1): $(1)'s netlist did not change, so no job to test"; exit 1; }
	@rm -rf $$($(1)_ECO_DIR)/compare_bad && mkdir -p $$($(1)_ECO_DIR)/compare_bad/run
	@cp -r $$($(1)_ECO_DIR)/compare/run/in $$($(1)_ECO_DIR)/compare/run/job.yaml $$($(1)_ECO_DIR)/compare/run/registers.txt \
		$$($(1)_ECO_DIR)/compare_bad/run/
	@echo "budget_steps: 1000" >> $$($(1)_ECO_DIR)/compare_bad/run/job.yaml
	@cd $$$$(realpath $$($(1)_ECO_DIR)/compare_bad/run) && { $(PIN) eqcheck --config job.yaml > run.log 2>&1; echo $$$$? > exit_code; }
	@if tclsh tools/eco_compare_points.tcl $$($(1)_ECO_DIR)/compare_bad/run $$($(1)_ECO_DIR)/compare_bad/changes.txt \
		> $$($(1)_ECO_DIR)/compare_bad/check.log 2>&1; then \
	    echo "test-eco-compare-$(1): the check passed a bad input"; exit 1; \
	elif grep -q '^eco compare: the list of differences is incomplete' $$($(1)_ECO_DIR)/compare_bad/check.log; then \
	    head -1 $$($(1)_ECO_DIR)/compare_bad/check.log; \
	    echo "test-eco-compare-$(1): the check failed on the bad input, as it must"; \
	else \
	    cat $$($(1)_ECO_DIR)/compare_bad/check.log; echo "test-eco-compare-$(1): the check failed for another reason"; exit 1; \
	fi
.PHONY: eco-compare-$(1) test-eco-compare-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_compare_rules,$(level))))
