# Release 1.2: a functional ECO on the routed databases of release 1.1.
# The 1.1 sources stay as they are, so that the stages above rebuild those
# databases; the changed RTL and bench are patches in eco/, applied here to a
# copy, and the ECO's own constraints stand in eco/constraints/.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/lane_stall.patch eco/event_order.patch eco/bench.patch
ECO_COPIED = $(shell find rtl tb model -type f | sort)

# patched copy of the RTL, bench and reference model
$(ECO_SRC)/.done: $(call hashes,$(ECO_PATCHES) $(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@
$(addprefix $(ECO_SRC)/,$(ECO_COPIED)): $(ECO_SRC)/.done ;
eco-sources: $(ECO_SRC)/.done
.PHONY: eco-sources

# Synthesis of each level's patched RTL, with the constraints of release 1.1:
# the ECO changes only minimum input delays, which synthesis does not use.
define eco_level_rules
$(1)_ECO_DIR = $(ECO_DIR)/$(1)
$(1)_ECO_RTL = $$(addprefix $(ECO_SRC)/,$$($(1)_RTL))

$$($(1)_ECO_DIR)/synth/files.f: $(ECO_SRC)/.done
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$($(1)_ECO_RTL) | cmp -s - $$@ || printf '%s\n' $$($(1)_ECO_RTL) > $$@

$$($(1)_ECO_DIR)/synth/synth.v: $$(call hashes,$$($(1)_ECO_RTL) $$($(1)_ECO_DIR)/synth/files.f tools/synth.tcl \
		$$(wildcard constraints/*.sdc)) $(PLATFORM_DIR)/.done
	MACROS="$$($(1)_MACROS)" $$(SYNTH_RUN) $(1) $$($(1)_ECO_DIR)/synth/files.f constraints/$(1).func.sdc \
		$$($(1)_ECO_DIR)/synth $$($(1)_BLACK_BOXES) > $$($(1)_ECO_DIR)/synth/synth.log 2>&1 \
		|| { tail -30 $$($(1)_ECO_DIR)/synth/synth.log; exit 1; }

eco-synth-$(1): $$($(1)_ECO_DIR)/synth/synth.v
.PHONY: eco-synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level_rules,$(level))))
