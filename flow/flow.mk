# Layout flow of both levels, from the platform copy to placement; run from the project root

include tools/tools.mk

BUILD ?= build
PLATFORM_DIR ?= build/platform/asap7
HASH_DIR = $(BUILD)/hash

# stamp by content: a .md5 file changes only when its file's content does
$(HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
hashes = $(addprefix $(HASH_DIR)/,$(addsuffix .md5,$(1)))

.PHONY: FORCE platform check-withdrawn test-withdrawn

# platform copy without the withdrawn macros
$(PLATFORM_DIR)/.done: $(call hashes,flow/setup_platform.sh scripts/check_withdrawn.sh)
	flow/setup_platform.sh $(PLATFORM_DIR)
	@touch $@
platform: $(PLATFORM_DIR)/.done

check-withdrawn:
	scripts/check_withdrawn.sh

# the check must refuse its own bad case
test-withdrawn:
	@if scripts/check_withdrawn.sh tests/cases/withdrawn; then \
	    echo "test-withdrawn: the check passed a bad input"; exit 1; \
	else \
	    echo "test-withdrawn: the check failed on the bad input, as it must"; \
	fi

# levels
LEVELS = pve_lane pve_top

pve_lane_MACROS = fakeram7_128x64 fakeram7_64x256
pve_top_MACROS = fakeram7_128x64 fakeram7_2048x39
pve_lane_RTL ?= $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/lane/*.v))
pve_top_RTL ?= $(sort $(wildcard rtl/lib/*.v)) rtl/lane/pve_lane.v $(sort $(wildcard rtl/top/*.v))
pve_lane_BLACK_BOXES =
pve_top_BLACK_BOXES = pve_lane
# views of the hardened lane that the top is laid out with
pve_lane_BLOCK_VIEWS =
pve_top_BLOCK_VIEWS = $(addprefix $(BUILD)/pve_lane/views/,pve_lane.lef pve_lane_slow.lib pve_lane_typical.lib pve_lane_fast.lib)

# a level's RTL can be pointed elsewhere, as for a trial of the scripts: make pve_lane_RTL=...
define level_rules
$(1)_DIR = $(BUILD)/$(1)

$$($(1)_DIR)/synth/files.f: FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$($(1)_RTL) | cmp -s - $$@ || printf '%s\n' $$($(1)_RTL) > $$@

$$($(1)_DIR)/synth/synth.v: $$(call hashes,$$($(1)_RTL) $$($(1)_DIR)/synth/files.f tools/synth.tcl \
		constraints/$(1).func.sdc $$(wildcard constraints/*.sdc)) $(PLATFORM_DIR)/.done
	MACROS="$$($(1)_MACROS)" $$(SYNTH_RUN) $(1) $$($(1)_DIR)/synth/files.f constraints/$(1).func.sdc \
		$$($(1)_DIR)/synth $$($(1)_BLACK_BOXES) > $$($(1)_DIR)/synth/synth.log 2>&1 \
		|| { tail -30 $$($(1)_DIR)/synth/synth.log; exit 1; }
	SYNTH_COUNTS=1 MACROS="$$($(1)_MACROS)" $$(SYNTH_RUN) $(1) $$($(1)_DIR)/synth/files.f constraints/$(1).func.sdc \
		$$($(1)_DIR)/synth $$($(1)_BLACK_BOXES) > $$($(1)_DIR)/synth/synth_counts.log 2>&1 \
		|| { tail -30 $$($(1)_DIR)/synth/synth_counts.log; exit 1; }
	tclsh scripts/cell_counts.tcl $$($(1)_DIR)/synth/synth_hier.v $(1) $$($(1)_BLACK_BOXES) > $$($(1)_DIR)/synth/cell_counts.txt
	@cat $$($(1)_DIR)/synth/cell_counts.txt

synth-$(1): $$($(1)_DIR)/synth/synth.v
counts-$(1): $$($(1)_DIR)/synth/synth.v
	@cat $$($(1)_DIR)/synth/cell_counts.txt
.PHONY: synth-$(1) counts-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# layout stages, each a script that reads the previous database and writes its own
STAGES = 1_floorplan 2_scan_swap 3_tapcell 4_pdn 5_scan_stitch 6_global_place 7_place_repair
FLOW_COMMON = flow/load.tcl flow/lefs.tcl flow/checks.tcl flow/report_timing.tcl $(PNR_TOOL_SETTINGS)

# 6_global_place runs flow/global_place.tcl
script_of = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))

define stage_rules
$$($(1)_DIR)/$(2).odb: $$(call hashes,flow/$(call script_of,$(2)).tcl \
		$(FLOW_COMMON) flow/$(1).settings.tcl $$(wildcard constraints/*.sdc) $$($(1)_BLOCK_VIEWS) $(3) $(4))
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_DIR) SDC=constraints/$(1).func.sdc \
		NETLIST=$$($(1)_DIR)/synth/synth.v $(if $(3),IN_DB=$(3)) $(5) \
		$$(PNR_RUN) flow/$(call script_of,$(2)).tcl \
		-log $$($(1)_DIR)/logs/$(2).log > /dev/null 2>&1 \
		|| { tail -40 $$($(1)_DIR)/logs/$(2).log; exit 1; }
endef

define level_layout
$$(eval $$(call stage_rules,$(1),1_floorplan,,$$($(1)_DIR)/synth/synth.v flow/$(1).macros.tcl flow/$(1).pins.tcl flow/pin_place.tcl $$($(1)_BLOCK_VIEWS)))
$$(eval $$(call stage_rules,$(1),2_scan_swap,$$($(1)_DIR)/1_floorplan.odb))
$$(eval $$(call stage_rules,$(1),3_tapcell,$$($(1)_DIR)/2_scan_swap.odb))
$$(eval $$(call stage_rules,$(1),4_pdn,$$($(1)_DIR)/3_tapcell.odb,flow/$(1).pdn.tcl))
$$(eval $$(call stage_rules,$(1),5_scan_stitch,$$($(1)_DIR)/4_pdn.odb))
$$(eval $$(call stage_rules,$(1),6_global_place,$$($(1)_DIR)/5_scan_stitch.odb,flow/spares.tcl))
$$(eval $$(call stage_rules,$(1),7_place_repair,$$($(1)_DIR)/6_global_place.odb))

floorplan-$(1): $$($(1)_DIR)/1_floorplan.odb
place-$(1): $$($(1)_DIR)/7_place_repair.odb
	@cat $$($(1)_DIR)/reports/place_timing_summary.rpt
# what CI runs: through global placement, with its gates
ci-$(1): $$($(1)_DIR)/6_global_place.odb
check-floorplan-$(1): $$($(1)_DIR)/7_place_repair.odb
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_DIR) SDC=constraints/$(1).func.sdc \
		IN_DB=$$< $$(PNR_RUN) scripts/check_floorplan.tcl
# the first global-route pass on the database that the route stage reads
congestion-$(1): $$($(1)_DIR)/8_cts.odb
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_DIR) SDC=constraints/$(1).func.sdc \
		IN_DB=$$< $$(PNR_RUN) flow/congestion.tcl > $$($(1)_DIR)/logs/congestion.log 2>&1
	@grep -A12 "Final congestion" $$($(1)_DIR)/logs/congestion.log
	@sed -n '/^congestion map/,$$$$p' $$($(1)_DIR)/logs/congestion.log
picture-place-$(1): $$($(1)_DIR)/7_place_repair.odb
	@mkdir -p $$($(1)_DIR)/pictures
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_DIR) IN_DEF=$$($(1)_DIR)/7_place_repair.def \
		IMAGE=$$($(1)_DIR)/pictures/7_place_repair.png $$(IMAGE_RUN) flow/picture.tcl > $$($(1)_DIR)/logs/picture.log 2>&1
# the check must refuse settings that break the targets: the kit's 10 um
# halo here, and a kept core height that the layout does not have
test-check-floorplan-$(1): $$($(1)_DIR)/7_place_repair.odb
	@if LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_DIR) SDC=constraints/$(1).func.sdc \
		IN_DB=$$< SETTINGS_OVERRIDE='set macro_halo 10.0; set core_height_kept 100.0' $$(PNR_RUN) scripts/check_floorplan.tcl \
		> $$($(1)_DIR)/logs/test_check_floorplan.log 2>&1; then \
	    echo "test-check-floorplan-$(1): the check passed a bad input"; exit 1; \
	else \
	    grep FAULT $$($(1)_DIR)/logs/test_check_floorplan.log | head -5; \
	    echo "test-check-floorplan-$(1): the check failed on the bad input, as it must"; \
	fi
.PHONY: congestion-$(1) picture-place-$(1) floorplan-$(1) place-$(1) ci-$(1) check-floorplan-$(1) test-check-floorplan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_layout,$(level))))

# Clock tree to GDS. From the tree on, both corners are loaded for repair, and
# the SDC is read with the tree built.
ROUTED_ENV = CORNERS="slow fast" CLOCK_TREE_BUILT=1
MERGE_GDS = $(PIN) $(PYTHON_EXE) flow/merge_gds.py
MODES = func shift
CORNER_NAMES = slow typical fast
# the database that views, GDS, pictures, hand-off and sign-off read
LAST_STAGE = 12_eco

# Timing views, one session a corner, the abstract written with the first:
# $(1) level, $(2) database, $(3) its parasitics up to the corner's name
# (empty: estimated from the placement, with ideal clocks), $(4) output
# folder, $(5) log up to the corner's name, $(6) more of the environment.
# A failed session removes the target, so that the views of the other
# corners are not taken as current by the next run.
define views_run
abstract=1; \
for corner in $(CORNER_NAMES); do \
    LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$($(1)_DIR) SDC=constraints/$(1).model.sdc \
	CORNERS=$$corner IN_DB=$(2) $(if $(3),SPEF=$(3)_$$corner.spef CLOCK_TREE_BUILT=1) OUT_DIR=$(4) \
	ABSTRACT=$$abstract $(6) $(PNR_RUN) flow/views.tcl -log $(5)_$$corner.log > /dev/null 2>&1 \
	|| { rm -f $@; tail -20 $(5)_$$corner.log; exit 1; }; \
    abstract=0; \
done
endef

define level_routing
$$(eval $$(call stage_rules,$(1),8_cts,$$($(1)_DIR)/7_place_repair.odb,flow/scan_restitch.tcl flow/port_registers.tcl,CORNERS="slow fast"))
$$(eval $$(call stage_rules,$(1),9_global_route,$$($(1)_DIR)/8_cts.odb,,$(ROUTED_ENV)))
$$(eval $$(call stage_rules,$(1),10_detail_route,$$($(1)_DIR)/9_global_route.odb,,$(ROUTED_ENV)))
$$(eval $$(call stage_rules,$(1),11_finish,$$($(1)_DIR)/10_detail_route.odb,flow/finish_steps.tcl,$(ROUTED_ENV)))
$$(eval $$(call stage_rules,$(1),12_eco,$$($(1)_DIR)/11_finish.odb,flow/finish_steps.tcl,$(ROUTED_ENV)))

cts-$(1): $$($(1)_DIR)/8_cts.odb
	@cat $$($(1)_DIR)/reports/cts_timing_summary.rpt
route-$(1): $$($(1)_DIR)/10_detail_route.odb
	@cat $$($(1)_DIR)/reports/detail_route_timing_summary.rpt
finish-$(1): $$($(1)_DIR)/11_finish.odb
	@cat $$($(1)_DIR)/reports/finish_timing_summary.rpt
eco-$(1): $$($(1)_DIR)/12_eco.odb
	@cat $$($(1)_DIR)/reports/eco_timing_summary.rpt

# abstract and timing views for the level above, from the last database
$$($(1)_DIR)/views/$(1).lef: $$(call hashes,flow/views.tcl $(FLOW_COMMON) flow/$(1).settings.tcl \
		$$(wildcard constraints/*.sdc) $$($(1)_DIR)/$(LAST_STAGE).odb $$($(1)_BLOCK_VIEWS))
	@mkdir -p $$($(1)_DIR)/views $$($(1)_DIR)/logs
	$$(call views_run,$(1),$$($(1)_DIR)/$(LAST_STAGE).odb,$$($(1)_DIR)/$(LAST_STAGE),$$($(1)_DIR)/views,$$($(1)_DIR)/logs/views)
$$(addprefix $$($(1)_DIR)/views/$(1)_,$$(addsuffix .lib,$(CORNER_NAMES))): $$($(1)_DIR)/views/$(1).lef ;
views-$(1): $$($(1)_DIR)/views/$(1).lef

# the same from the global placement, for early checks above this level
$$($(1)_DIR)/placed_views/$(1).lef: $$(call hashes,flow/views.tcl $(FLOW_COMMON) flow/$(1).settings.tcl \
		$$(wildcard constraints/*.sdc) $$($(1)_DIR)/6_global_place.odb $$($(1)_BLOCK_VIEWS))
	@mkdir -p $$($(1)_DIR)/placed_views $$($(1)_DIR)/logs
	$$(call views_run,$(1),$$($(1)_DIR)/6_global_place.odb,,$$($(1)_DIR)/placed_views,$$($(1)_DIR)/logs/placed_views)
placed-views-$(1): $$($(1)_DIR)/placed_views/$(1).lef

# GDS of the level, with the GDS of its hardened blocks merged in
$$($(1)_DIR)/$(1).gds: $$(call hashes,tools/write_gds.tcl flow/merge_gds.py $(FLOW_COMMON) $$($(1)_DIR)/$(LAST_STAGE).odb \
		$$(foreach block,$$($(1)_BLACK_BOXES),$(BUILD)/$$(block)/$$(block).gds))
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_DIR) SDC=constraints/$(1).func.sdc \
		IN_DB=$$($(1)_DIR)/$(LAST_STAGE).odb OUT_GDS=$$($(1)_DIR)/$(1)_own.gds \
		$$(PNR_RUN) tools/write_gds.tcl -log $$($(1)_DIR)/logs/gds.log > /dev/null 2>&1 \
		|| { tail -20 $$($(1)_DIR)/logs/gds.log; exit 1; }
	$$(MERGE_GDS) $$($(1)_DIR)/$(1)_own.gds $$@ $$(foreach block,$$($(1)_BLACK_BOXES),$(BUILD)/$$(block)/$$(block).gds) \
		> $$($(1)_DIR)/logs/merge_gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/merge_gds.log; exit 1; }
gds-$(1): $$($(1)_DIR)/$(1).gds

# layout picture of the last database; the DEF is written with it
$$($(1)_DIR)/pictures/$(1).png: $$(call hashes,flow/picture.tcl flow/lefs.tcl flow/$(1).settings.tcl $$($(1)_DIR)/$(LAST_STAGE).odb $$($(1)_BLOCK_VIEWS))
	@mkdir -p $$($(1)_DIR)/pictures $$($(1)_DIR)/logs
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_DIR) IN_DEF=$$($(1)_DIR)/$(LAST_STAGE).def \
		IMAGE=$$@ $$(IMAGE_RUN) flow/picture.tcl > $$($(1)_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $$($(1)_DIR)/logs/picture.log; exit 1; }
picture-$(1): $$($(1)_DIR)/pictures/$(1).png

# routed cells by class, against the synthesized netlist
cell-classes-$(1): $$($(1)_DIR)/$(LAST_STAGE).odb
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_DIR) SDC=constraints/$(1).func.sdc \
		IN_DB=$$< NETLIST=$$($(1)_DIR)/synth/synth.v $$(PNR_RUN) flow/cell_classes.tcl \
		-log $$($(1)_DIR)/logs/cell_classes.log > /dev/null 2>&1 || { tail -20 $$($(1)_DIR)/logs/cell_classes.log; exit 1; }
	@sed -n '/^class/,$$$$p' $$($(1)_DIR)/logs/cell_classes.log | tee $$($(1)_DIR)/reports/cell_classes.rpt

.PHONY: cts-$(1) route-$(1) finish-$(1) eco-$(1) views-$(1) placed-views-$(1) gds-$(1) picture-$(1) cell-classes-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_routing,$(level))))

include flow/handoff.mk

# Feed points of the top's supply nets under the chip's bump array, written
# into the sign-off configuration from the grid stage's database. The file is
# committed; this writes it again for the die and M9 straps just built.
power-sources: $(pve_top_DIR)/4_pdn.odb
	LEVEL=pve_top PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(pve_top_DIR) SDC=constraints/pve_top.func.sdc \
		IN_DB=$< OUT=signoff/pve_top.sources.toml \
		$(PNR_RUN) scripts/power_sources.tcl -log $(pve_top_DIR)/logs/power_sources.log > /dev/null 2>&1 \
		|| { tail -20 $(pve_top_DIR)/logs/power_sources.log; exit 1; }
	@head -3 signoff/pve_top.sources.toml
.PHONY: power-sources
include flow/read_paths.mk
