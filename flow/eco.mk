# Functional ECO on the routed databases of the release. The release's
# sources stay as they are, so that the stages above rebuild its databases;
# a changed RTL or bench is a patch in eco/ (none is open now), applied here
# to a copy, and the ECO's stages start from each level's last database.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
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

# Synthesis of each level's patched RTL, with the release's constraints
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

# registers whose next state the ECO changes, added or removed
include tools/eco.mk

# Layout stages of the ECO, each a script on the database before it, from the
# release's routed database. The top reads the lane's ECO views through its
# folder.
pve_lane_ECO_SDC = constraints/pve_lane
pve_top_ECO_SDC = constraints/pve_top
ECO_START = 12_eco
ECO_LAST = 15_final
ECO_COMMON = $(FLOW_COMMON) $(PNR_TOOL_ECO_SETTINGS) flow/eco.settings.tcl $(wildcard constraints/*.sdc)

# $(1) level, $(2) stage, $(3) script, $(4) input database, $(5) more inputs, $(6) more of the environment
define eco_stage_rules
$$($(1)_ECO_DIR)/$(2).odb: $$(call hashes,$(3) $(ECO_COMMON) flow/$(1).settings.tcl $(4) $(5) \
		$$(foreach block,$$($(1)_BLACK_BOXES),$$(addprefix $(ECO_DIR)/$$(block)/views/,$$(block).lef $$(foreach corner,$(CORNER_NAMES),$$(block)_$$(corner).lib))))
	@mkdir -p $$($(1)_ECO_DIR)/logs $$($(1)_ECO_DIR)/reports
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) SDC=$$($(1)_ECO_SDC).func.sdc \
		IN_DB=$(4) $(ROUTED_ENV) $(6) $$(PNR_RUN) $(3) -log $$($(1)_ECO_DIR)/logs/$(2).log > /dev/null 2>&1 \
		|| { tail -40 $$($(1)_ECO_DIR)/logs/$(2).log; exit 1; }
endef

# The ECO's scripts walk sets of names, so the hash seed is fixed to give the
# same patch, in the same order, on every run.
export PYTHONHASHSEED = 0

ECO_LATE_INPUTS_pve_lane = ev_ready
ECO_LATE_INPUTS_pve_top = cmd_valid

# Registers whose cones the functional patch copies whole from the new
# netlist, though their next state is the same. Against release 1.3's
# structure the sign-off equivalence check left the header digest's result
# undecided, and with that cone copied one bit of the data digest's state
# (its proof needs more effort than the check spends), as in release 1.2. With
# both digests' cones copied it compares like with like.
ECO_WHOLE_pve_lane = u_hcrc.digest_bad,u_dcrc.crc_state*

define eco_layout
$$(eval $$(call eco_stage_rules,$(1),13_patch,flow/eco_spare_patch.tcl,$$($(1)_DIR)/$(ECO_START).odb,\
	$$($(1)_ECO_DIR)/compare/new_patch.txt,PATCH=$$($(1)_ECO_DIR)/compare/new_patch.txt))
$$(eval $$(call eco_stage_rules,$(1),14_route,flow/eco_route.tcl,$$($(1)_ECO_DIR)/13_patch.odb))
$$(eval $$(call eco_stage_rules,$(1),15_repair,flow/eco_repair.tcl,$$($(1)_ECO_DIR)/14_route.odb,flow/finish_steps.tcl,\
	PATCH_CELLS=$$($(1)_ECO_DIR)/reports/patch.rpt))

eco-patch-$(1): $$($(1)_ECO_DIR)/13_patch.odb
	@grep '^patch:' $$($(1)_ECO_DIR)/reports/metal_patch.rpt
eco-route-$(1): $$($(1)_ECO_DIR)/14_route.odb
eco-repair-$(1): $$($(1)_ECO_DIR)/15_repair.odb
	@cat $$($(1)_ECO_DIR)/reports/eco_repair_timing_summary.rpt
.PHONY: eco-patch-$(1) eco-route-$(1) eco-repair-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_layout,$(level))))

# Products of the ECO from its last database, by the flow's scripts with the
# ECO's folders: the lane's views for the top, each level's GDS with
# the lane's merged into the top's, the picture and the routed cells by class.
ECO_HANDOFF = $(ECO_DIR)/handoff

# Timing views, one session a corner, the abstract written with the first:
# $(1) level, $(2) output folder, $(3) log up to the corner's name, $(4) more
# of the environment. A failed session removes the target.
define eco_views_run
abstract=1; \
for corner in $(CORNER_NAMES); do \
    LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$($(1)_ECO_DIR) SDC=$($(1)_ECO_SDC).model.sdc \
	CORNERS=$$corner IN_DB=$($(1)_ECO_DIR)/$(ECO_LAST).odb SPEF=$($(1)_ECO_DIR)/$(ECO_LAST)_$$corner.spef \
	CLOCK_TREE_BUILT=1 OUT_DIR=$(2) ABSTRACT=$$abstract $(4) $(PNR_RUN) flow/views.tcl -log $(3)_$$corner.log > /dev/null 2>&1 \
	|| { rm -f $@; tail -20 $(3)_$$corner.log; exit 1; }; \
    abstract=0; \
done
endef

ECO_BLOCK_GDS = $(foreach block,$($(1)_BLACK_BOXES),$(ECO_DIR)/$(block)/$(block).gds)

define eco_products
$$($(1)_ECO_DIR)/views/$(1).lef: $$(call hashes,flow/views.tcl $(ECO_COMMON) flow/$(1).settings.tcl $$($(1)_ECO_DIR)/$(ECO_LAST).odb)
	@mkdir -p $$($(1)_ECO_DIR)/views $$($(1)_ECO_DIR)/logs
	$$(call eco_views_run,$(1),$$($(1)_ECO_DIR)/views,$$($(1)_ECO_DIR)/logs/views)
$$(addprefix $$($(1)_ECO_DIR)/views/$(1)_,$$(addsuffix .lib,$(CORNER_NAMES))): $$($(1)_ECO_DIR)/views/$(1).lef ;
eco-views-$(1): $$($(1)_ECO_DIR)/views/$(1).lef

$$($(1)_ECO_DIR)/$(1).gds: $$(call hashes,tools/write_gds.tcl flow/merge_gds.py $(ECO_COMMON) $$($(1)_ECO_DIR)/$(ECO_LAST).odb \
		$$(call ECO_BLOCK_GDS,$(1)))
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) SDC=$$($(1)_ECO_SDC).func.sdc \
		IN_DB=$$($(1)_ECO_DIR)/$(ECO_LAST).odb OUT_GDS=$$($(1)_ECO_DIR)/$(1)_own.gds \
		$$(PNR_RUN) tools/write_gds.tcl -log $$($(1)_ECO_DIR)/logs/gds.log > /dev/null 2>&1 \
		|| { tail -20 $$($(1)_ECO_DIR)/logs/gds.log; exit 1; }
	$$(MERGE_GDS) $$($(1)_ECO_DIR)/$(1)_own.gds $$@ $$(call ECO_BLOCK_GDS,$(1)) \
		> $$($(1)_ECO_DIR)/logs/merge_gds.log 2>&1 || { tail -20 $$($(1)_ECO_DIR)/logs/merge_gds.log; exit 1; }
eco-gds-$(1): $$($(1)_ECO_DIR)/$(1).gds

$$($(1)_ECO_DIR)/pictures/$(1).png: $$(call hashes,flow/picture.tcl flow/lefs.tcl flow/$(1).settings.tcl $$($(1)_ECO_DIR)/$(ECO_LAST).odb \
		$$(foreach block,$$($(1)_BLACK_BOXES),$(ECO_DIR)/$$(block)/views/$$(block).lef))
	@mkdir -p $$($(1)_ECO_DIR)/pictures $$($(1)_ECO_DIR)/logs
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) IN_DEF=$$($(1)_ECO_DIR)/$(ECO_LAST).def \
		IMAGE=$$@ $$(IMAGE_RUN) flow/picture.tcl > $$($(1)_ECO_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $$($(1)_ECO_DIR)/logs/picture.log; exit 1; }
eco-picture-$(1): $$($(1)_ECO_DIR)/pictures/$(1).png

# the same with the cells that the ECO added and the spare cells in colour
$$($(1)_ECO_DIR)/pictures/$(1)_changes.png: $$(call hashes,flow/eco_picture.tcl flow/lefs.tcl flow/eco.settings.tcl flow/$(1).settings.tcl \
		$$($(1)_ECO_DIR)/13_patch.odb $$($(1)_ECO_DIR)/$(ECO_LAST).odb \
		$$(foreach block,$$($(1)_BLACK_BOXES),$(ECO_DIR)/$$(block)/views/$$(block).lef))
	@mkdir -p $$($(1)_ECO_DIR)/pictures $$($(1)_ECO_DIR)/logs
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) IN_DEF=$$($(1)_ECO_DIR)/$(ECO_LAST).def \
		PATCH_REPORT=$$($(1)_ECO_DIR)/reports/patch.rpt NETS=$$($(1)_ECO_DIR)/reports/patch_nets.txt \
		IMAGE=$$@ $$(IMAGE_RUN) flow/eco_picture.tcl \
		> $$($(1)_ECO_DIR)/logs/picture_changes.log 2>&1 \
		|| { tail -20 $$($(1)_ECO_DIR)/logs/picture_changes.log; exit 1; }
eco-picture-changes-$(1): $$($(1)_ECO_DIR)/pictures/$(1)_changes.png

# routed cells by class against both netlists; the start database's own
# figures come from cell-classes-$(1)
eco-cell-classes-$(1): $$($(1)_ECO_DIR)/$(ECO_LAST).odb $$($(1)_ECO_DIR)/synth/synth.v
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) SDC=$$($(1)_ECO_SDC).func.sdc \
		IN_DB=$$< NETLIST=$$($(1)_DIR)/synth/synth.v ECO_NETLIST=$$($(1)_ECO_DIR)/synth/synth.v \
		$$(PNR_RUN) flow/cell_classes.tcl -log $$($(1)_ECO_DIR)/logs/cell_classes.log > /dev/null 2>&1 \
		|| { tail -20 $$($(1)_ECO_DIR)/logs/cell_classes.log; exit 1; }
	@sed -n '/^class/,$$$$p' $$($(1)_ECO_DIR)/logs/cell_classes.log | tee $$($(1)_ECO_DIR)/reports/cell_classes.rpt

.PHONY: eco-views-$(1) eco-gds-$(1) eco-picture-$(1) eco-picture-changes-$(1) eco-cell-classes-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_products,$(level))))

# Hand-off views of the ECO, as those of flow/handoff.mk
define eco_handoff_rules
$(1)_ECO_HANDOFF = $(ECO_HANDOFF)/$(1)

$$($(1)_ECO_HANDOFF)/$(1)_slow.lib: $$(call hashes,flow/views.tcl flow/abstract_lef.tcl $(ECO_COMMON) \
		flow/$(1).settings.tcl $$($(1)_ECO_DIR)/$(ECO_LAST).odb)
	@mkdir -p $$($(1)_ECO_HANDOFF) $(ECO_HANDOFF)/logs
	$$(call eco_views_run,$(1),$$($(1)_ECO_HANDOFF),$(ECO_HANDOFF)/logs/$(1)_views,HANDOFF=1)
$$(addprefix $$($(1)_ECO_HANDOFF)/$(1),_typical.lib _fast.lib .v .lef): $$($(1)_ECO_HANDOFF)/$(1)_slow.lib ;

$$($(1)_ECO_HANDOFF)/$(1).%.sdc: $$(call hashes,flow/write_sdc.tcl $(ECO_COMMON) $$($(1)_ECO_DIR)/$(ECO_LAST).odb)
	@mkdir -p $$($(1)_ECO_HANDOFF) $(ECO_HANDOFF)/logs
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) SDC=/dev/null MODE_SDC=$$($(1)_ECO_SDC).$$*.sdc \
		CORNERS="slow fast" CLOCK_TREE_BUILT=1 IN_DB=$$($(1)_ECO_DIR)/$(ECO_LAST).odb OUT_SDC=$$@ \
		$$(PNR_RUN) flow/write_sdc.tcl -log $(ECO_HANDOFF)/logs/$(1)_sdc_$$*.log > /dev/null 2>&1 \
		|| { tail -20 $(ECO_HANDOFF)/logs/$(1)_sdc_$$*.log; exit 1; }

$$($(1)_ECO_HANDOFF)/$(1).%.sdc.txt: $$($(1)_ECO_HANDOFF)/$(1).%.sdc $$($(1)_ECO_HANDOFF)/$(1).v $$($(1)_ECO_HANDOFF)/$(1)_slow.spef \
		flow/check_sdc.tcl $$(foreach block,$$($(1)_BLACK_BOXES),$(ECO_HANDOFF)/$$(block)/$$(block)_slow.lib)
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$$($(1)_ECO_HANDOFF) CHECK_SDC=$$($(1)_ECO_SDC).$$*.sdc \
		BASE_OUT=$(ECO_HANDOFF)/logs/$(1).$$*.unconstrained \
		$$(PIN) sta -no_splash -exit flow/check_sdc.tcl > $(ECO_HANDOFF)/logs/$(1)_base_sdc_$$*.log 2>&1 \
		|| { tail -20 $(ECO_HANDOFF)/logs/$(1)_base_sdc_$$*.log; exit 1; }
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$$($(1)_ECO_HANDOFF) CHECK_SDC=$$< \
		BASE_LIST=$(ECO_HANDOFF)/logs/$(1).$$*.unconstrained \
		$$(PIN) sta -no_splash -exit flow/check_sdc.tcl > $(ECO_HANDOFF)/logs/$(1)_check_sdc_$$*.log 2>&1 \
		|| { grep -v '^Warning 1212' $(ECO_HANDOFF)/logs/$(1)_check_sdc_$$*.log | tail -20; exit 1; }
	grep '^check_sdc' $(ECO_HANDOFF)/logs/$(1)_check_sdc_$$*.log > $$@

$$($(1)_ECO_HANDOFF)/$(1)_%.spef: $$($(1)_ECO_DIR)/$(ECO_LAST).odb
	@mkdir -p $$($(1)_ECO_HANDOFF)
	cp $$($(1)_ECO_DIR)/$(ECO_LAST)_$$*.spef $$@

$$($(1)_ECO_HANDOFF)/$(1).gds: $$($(1)_ECO_DIR)/$(1).gds flow/check_gds.py
	@mkdir -p $$($(1)_ECO_HANDOFF)
	cp $$< $$@
	$$(CHECK_GDS) $$@ $(1) $$@.txt --allow-empty '$(GDS_EMPTY_CELLS)' \
		$$(if $$($(1)_BLACK_BOXES),--layout $$($(1)_BLACK_BOXES)) || { rm -f $$@; exit 1; }

$$($(1)_ECO_HANDOFF)/$(1).png: $$($(1)_ECO_DIR)/pictures/$(1).png
	@mkdir -p $$($(1)_ECO_HANDOFF)
	cp $$< $$@

eco-handoff-$(1): $$(addprefix $$($(1)_ECO_HANDOFF)/$(1),.gds .lef .v .png \
		$$(foreach corner,$(CORNER_NAMES),_$$(corner).lib _$$(corner).spef) \
		$$(foreach mode,$(MODES),.$$(mode).sdc .$$(mode).sdc.txt))
.PHONY: eco-handoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_handoff_rules,$(level))))

# Everything of a level from the release's routed databases: the three
# stages, its views, GDS, picture, cells by class and hand-off. The top's
# stages read the lane's ECO views and its GDS takes the lane's, so these are
# built first where they are out of date.
eco-pve_lane-final: eco-finish-pve_lane eco-views-pve_lane eco-gds-pve_lane eco-picture-pve_lane \
	eco-cell-classes-pve_lane eco-handoff-pve_lane
eco-pve_top-final: eco-finish-pve_top eco-gds-pve_top eco-picture-pve_top \
	eco-cell-classes-pve_top eco-handoff-pve_top
eco-final: eco-pve_lane-final eco-pve_top-final
.PHONY: eco-pve_lane-final eco-pve_top-final eco-final

# the except list of the [frozen] table of an ECO's configuration, from the
# patch report; printed, for the configuration to take
define eco_frozen_rules
eco-frozen-except-$(1): $$($(1)_ECO_DIR)/13_patch.odb
	@tclsh flow/eco_frozen_except.tcl $$($(1)_ECO_DIR)/reports/patch.rpt
.PHONY: eco-frozen-except-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_frozen_rules,$(level))))

# Metal-only ECO on the release's routed database: the changed registers'
# new function found in the routed netlist (substitutions at its pins, with
# the cones that they read), mapped onto the spare cells, wired in, routed on
# the layers of eco_metal_layers alone and finished. The route runs in a
# scratch session read from the patched DEF, and its wires are then joined
# into the patched database. The comparison holds the result to the start,
# with the cells, the supply nets and every other net unchanged byte for byte
# and nothing changed on the held layers. A level without a metal patch (the
# top) takes the start database as it is, with the lane's new views.
ECO_METAL_LEVELS = pve_lane
# layers that the comparison holds unchanged: everything above M4 that the
# level routes on
ECO_METAL_HELD_pve_lane = M5,M6,V4,V5
ECO_METAL_HELD_pve_top = M5,M6,M7,V4,V5,V6

define eco_metal_generate_rules
$$($(1)_ECO_DIR)/compare/metal_cuts.txt: $$(call hashes,scripts/eco_cuts.py scripts/eco_netlist.py \
		$$($(1)_DIR)/$(ECO_START).v $$($(1)_ECO_DIR)/synth/synth.v $$($(1)_ECO_DIR)/compare/changes.txt)
	$$(PIN) python3 scripts/eco_cuts.py $$($(1)_DIR)/$(ECO_START).v $$($(1)_ECO_DIR)/synth/synth.v \
		$(PLATFORM_DIR)/lib/NLDM $$($(1)_ECO_DIR)/compare/changes.txt $$@

$$($(1)_ECO_DIR)/compare/rectify.txt: $$(call hashes,scripts/eco_rectify.py scripts/eco_netlist.py \
		$$($(1)_DIR)/$(ECO_START).v $$($(1)_ECO_DIR)/synth/synth.v $$($(1)_ECO_DIR)/compare/changes.txt \
		$$($(1)_DIR)/$(ECO_START).def)
	$$(PIN) python3 scripts/eco_rectify.py $$($(1)_DIR)/$(ECO_START).v $$($(1)_ECO_DIR)/synth/synth.v \
		$(PLATFORM_DIR)/lib/NLDM $$($(1)_ECO_DIR)/compare/changes.txt $$@ "$$(ECO_LATE_INPUTS_$(1))" \
		$$($(1)_DIR)/$(ECO_START).def $(ECO_METAL_HELD_$(1))

$$($(1)_ECO_DIR)/compare/spare_patch.txt: $$(call hashes,scripts/eco_spares.py scripts/eco_netlist.py \
		$$($(1)_ECO_DIR)/synth/synth.v $$($(1)_ECO_DIR)/compare/changes.txt $$($(1)_ECO_DIR)/compare/metal_cuts.txt \
		$$($(1)_ECO_DIR)/compare/rectify.txt $$($(1)_DIR)/$(ECO_START).def)
	$$(PIN) python3 scripts/eco_spares.py $$($(1)_ECO_DIR)/synth/synth.v $(PLATFORM_DIR)/lib/NLDM \
		$$($(1)_ECO_DIR)/compare/changes.txt $$($(1)_ECO_DIR)/compare/metal_cuts.txt $$($(1)_ECO_DIR)/compare/rectify.txt \
		$$($(1)_DIR)/$(ECO_START).def $$($(1)_ECO_DIR)/compare/spares $$@

$$($(1)_ECO_DIR)/compare/new_patch.txt: $$(call hashes,scripts/eco_spares.py scripts/eco_netlist.py \
		$$($(1)_ECO_DIR)/synth/synth.v $$($(1)_ECO_DIR)/compare/changes.txt $$($(1)_ECO_DIR)/compare/metal_cuts.txt \
		$$($(1)_ECO_DIR)/compare/rectify.txt $$($(1)_DIR)/$(ECO_START).def)
	$$(PIN) python3 scripts/eco_spares.py --new-cells $$(if $$(ECO_WHOLE_$(1)),--whole $$(ECO_WHOLE_$(1))) \
		$$($(1)_ECO_DIR)/synth/synth.v $(PLATFORM_DIR)/lib/NLDM \
		$$($(1)_ECO_DIR)/compare/changes.txt $$($(1)_ECO_DIR)/compare/metal_cuts.txt $$($(1)_ECO_DIR)/compare/rectify.txt \
		$$($(1)_DIR)/$(ECO_START).def $$($(1)_ECO_DIR)/compare/new_cells $$@

$$($(1)_ECO_DIR)/13_metal_patch.odb: $$(call hashes,flow/eco_spare_patch.tcl $(ECO_COMMON) flow/$(1).settings.tcl \
		$$($(1)_DIR)/$(ECO_START).odb $$($(1)_ECO_DIR)/compare/spare_patch.txt)
	@mkdir -p $$($(1)_ECO_DIR)/logs $$($(1)_ECO_DIR)/reports
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) SDC=$$($(1)_ECO_SDC).func.sdc \
		IN_DB=$$($(1)_DIR)/$(ECO_START).odb PATCH=$$($(1)_ECO_DIR)/compare/spare_patch.txt $(ROUTED_ENV) \
		$$(PNR_RUN) flow/eco_spare_patch.tcl -log $$($(1)_ECO_DIR)/logs/13_metal_patch.log > /dev/null 2>&1 \
		|| { tail -20 $$($(1)_ECO_DIR)/logs/13_metal_patch.log; exit 1; }

$$($(1)_ECO_DIR)/14_metal_route.odb: $$(call hashes,flow/eco_metal_route.tcl flow/eco_metal_join.tcl $(ECO_COMMON) \
		flow/$(1).settings.tcl $$($(1)_ECO_DIR)/13_metal_patch.odb)
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) IN_DEF=$$($(1)_ECO_DIR)/13_metal_patch.def \
		ECO_NETS=$$($(1)_ECO_DIR)/reports/metal_nets.txt OUT_WIRES=$$($(1)_ECO_DIR)/14_metal_wires.txt \
		$$(PNR_RUN) flow/eco_metal_route.tcl -log $$($(1)_ECO_DIR)/logs/14_metal_route.log > /dev/null 2>&1 \
		|| { tail -20 $$($(1)_ECO_DIR)/logs/14_metal_route.log; exit 1; }
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) SDC=$$($(1)_ECO_SDC).func.sdc \
		IN_DB=$$($(1)_ECO_DIR)/13_metal_patch.odb ECO_NETS=$$($(1)_ECO_DIR)/reports/metal_nets.txt \
		ECO_WIRES=$$($(1)_ECO_DIR)/14_metal_wires.txt $(ROUTED_ENV) \
		$$(PNR_RUN) flow/eco_metal_join.tcl -log $$($(1)_ECO_DIR)/logs/14_metal_join.log > /dev/null 2>&1 \
		|| { tail -20 $$($(1)_ECO_DIR)/logs/14_metal_join.log; exit 1; }

$$($(1)_ECO_DIR)/reports/metal_compare.rpt: scripts/eco_metal_compare.py $$($(1)_ECO_DIR)/14_metal_route.odb
	$$(PIN) python3 scripts/eco_metal_compare.py $$($(1)_DIR)/$(ECO_START).def $$($(1)_ECO_DIR)/14_metal_route.def \
		$$($(1)_ECO_DIR)/reports/metal_changed.txt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_METAL_HELD_$(1)) \
		> $$@.part || { cat $$@.part; rm -f $$@.part; exit 1; }
	mv $$@.part $$@

eco-metal-$(1): $$($(1)_ECO_DIR)/reports/metal_compare.rpt
	@cat $$<

# the comparison must fail on a copy with one wire of the held layers moved
test-eco-metal-compare-$(1): $$($(1)_ECO_DIR)/14_metal_route.odb
	sed -E '0,/^( +NEW M5 \( [0-9]+ [0-9]+ \) \( \* )([0-9]+)/s//\1\248/' $$($(1)_ECO_DIR)/14_metal_route.def \
		> $$($(1)_ECO_DIR)/metal_compare_bad.def
	@if $$(PIN) python3 scripts/eco_metal_compare.py $$($(1)_DIR)/$(ECO_START).def $$($(1)_ECO_DIR)/metal_compare_bad.def \
		$$($(1)_ECO_DIR)/reports/metal_changed.txt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_METAL_HELD_$(1)); then \
	    echo "test-eco-metal-compare-$(1): the comparison passed a moved M5 wire"; exit 1; \
	else \
	    echo "test-eco-metal-compare-$(1): the comparison failed on the moved M5 wire, as it must"; \
	fi
.PHONY: eco-metal-$(1) test-eco-metal-compare-$(1)
endef
$(foreach level,$(ECO_METAL_LEVELS),$(eval $(call eco_metal_generate_rules,$(level))))

# The late inputs steer only the search for substitutions, which takes pins
# off their paths. The cones of the patch may cut at nets that read them: a
# new register that takes such a net straight in has the whole cycle.

# The last database of each level: the functional ECO's repaired layout, the
# metal-only route, or the start database as it is (the top), finished with
# parasitics, timing and the router's check. A metal-only change is tried
# first; where it cannot close, the level is named here and takes new cells
# (run record e02).
ECO_FUNCTIONAL_LEVELS = pve_lane
eco_final_input = $(if $(filter $(1),$(ECO_FUNCTIONAL_LEVELS)),$($(1)_ECO_DIR)/15_repair.odb,$(if $(filter $(1),$(ECO_METAL_LEVELS)),$($(1)_ECO_DIR)/14_metal_route.odb $($(1)_ECO_DIR)/reports/metal_compare.rpt,$($(1)_DIR)/$(ECO_START).odb))
define eco_final_rules
$$($(1)_ECO_DIR)/15_final.odb: $$(call hashes,flow/eco_final.tcl flow/finish_steps.tcl $(ECO_COMMON) \
		flow/$(1).settings.tcl $$(firstword $$(call eco_final_input,$(1))) \
		$$(foreach block,$$($(1)_BLACK_BOXES),$$(addprefix $(ECO_DIR)/$$(block)/views/,$$(block).lef $$(foreach corner,$(CORNER_NAMES),$$(block)_$$(corner).lib)))) \
		$$(wordlist 2,2,$$(call eco_final_input,$(1)))
	@mkdir -p $$($(1)_ECO_DIR)/logs $$($(1)_ECO_DIR)/reports
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) SDC=$$($(1)_ECO_SDC).func.sdc \
		IN_DB=$$(firstword $$(call eco_final_input,$(1))) $(ROUTED_ENV) \
		$$(PNR_RUN) flow/eco_final.tcl -log $$($(1)_ECO_DIR)/logs/15_final.log > /dev/null 2>&1 \
		|| { tail -20 $$($(1)_ECO_DIR)/logs/15_final.log; exit 1; }

eco-finish-$(1): $$($(1)_ECO_DIR)/15_final.odb
	@cat $$($(1)_ECO_DIR)/reports/eco_final_timing_summary.rpt
.PHONY: eco-finish-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_final_rules,$(level))))
