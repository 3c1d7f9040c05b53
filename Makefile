# ASTRAGAL-PVE: RTL, bench, layout and sign-off of both levels
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
export TMPDIR ?= /tmp

include flow/flow.mk
include tools/equivalence.mk
include tools/checks.mk
include scripts/checks.mk
include scripts/breakdown.mk
include flow/eco.mk
include tb/bench.mk
include scripts/power.mk
include model/murphi/model.mk
include tests/proofs/proofs.mk

.PHONY: help ci signoff lock signoff-levels

help:
	@echo "make bench      testbench runs on the RTL"
	@echo "make ci         the checks that run on every landing"
	@echo "make model      protocol model check (outside CI)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"

lock:
	signoff lock

# checks of every landing: sources, bench, coverage and mutants at both
# levels (coverage since RTL freeze) on release 1.4's patched sources, its
# bench with the direct-write checker and the lane checkers,
# both levels through global placement with their gates, equivalence of those
# netlists, the constraints of both levels, and the floorplan and scan targets.
# The function checks of the two levels and the flow's checks run side by
# side, each on CPUs of its own.
SIGNOFF_CI = $(BUILD)/signoff_ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 6
CI_CPUS_pve_lane ?= 0-5
CI_CPUS_pve_top ?= 6-11
CI_FLOW_CPUS ?= 12-14

ci:
	$(MAKE) -j 3 --output-sync=target ci-function-pve_lane ci-function-pve_top ci-flow

# The function checks read the ECO's configurations, whose sources are the
# patched copy of release 1.4.
$(foreach level,$(LEVELS),ci-function-$(level)): eco-sources
	taskset -c $(CI_CPUS_$(patsubst ci-function-%,%,$@)) signoff run signoff/$(patsubst ci-function-%,%,$@)_eco.toml \
		--only $(CI_CHECKS) -j $(CI_JOBS) --out $(SIGNOFF_CI)/$(patsubst ci-function-%,%,$@)

# The top is placed in CI on the views of the lane's placement, which need no
# routed lane; its own folder keeps that apart from the real top's layout.
CI_TOP_DIR = $(BUILD)/ci/pve_top
CI_TOP = pve_top_DIR=$(CI_TOP_DIR) \
	pve_top_BLOCK_VIEWS="$(addprefix $(BUILD)/ci/pve_lane/views/,pve_lane.lef pve_lane_slow.lib pve_lane_typical.lib pve_lane_fast.lib)"

ci-flow: eco-sources
	$(MAKE) -j 1 THREADS=3 CPUS=$(CI_FLOW_CPUS) EQCHECK_THREADS=3 BENCH_JOBS=3 \
		eco-bench ci-pve_lane ci-floorplan equivalence-pve_lane check-withdrawn test-withdrawn
	$(MAKE) -j 1 THREADS=3 CPUS=$(CI_FLOW_CPUS) EQCHECK_THREADS=3 ci-lane-views
	$(MAKE) -j 1 THREADS=3 CPUS=$(CI_FLOW_CPUS) EQCHECK_THREADS=3 $(CI_TOP) equivalence-pve_top ci-early

ci-lane-views: placed-views-pve_lane
	@mkdir -p $(BUILD)/ci/pve_lane
	ln -sfn $(abspath $(pve_lane_DIR))/placed_views $(BUILD)/ci/pve_lane/views

# the floorplan and scan targets hold on the legal placement
ci-floorplan: check-floorplan-pve_lane

ci-early: $(pve_lane_DIR)/6_global_place.odb $(pve_top_DIR)/6_global_place.odb
	signoff run signoff/pve_lane.toml --early $(pve_lane_DIR)/6_global_place.def -j 3
	signoff run signoff/pve_top.toml --early $(pve_top_DIR)/6_global_place.def -j 3 \
		-D lane_views=$(pve_lane_DIR)/placed_views

.PHONY: ci ci-flow ci-lane-views ci-floorplan ci-early $(foreach level,$(LEVELS),ci-function-$(level))

# pictures of both routed levels for the documents, and a small one of the
# block for the README (generated, committed)
doc-pictures: picture-pve_top picture-pve_lane
	convert $(pve_top_DIR)/pictures/pve_top.png -resize 900x doc/pve_top.png
	convert $(pve_lane_DIR)/pictures/pve_lane.png -resize 900x doc/pve_lane.png
	convert $(pve_top_DIR)/pictures/pve_top.png -resize 280x doc/pve_top_small.png
.PHONY: doc-pictures

# the lane of release 1.4 with the ECO's cells and changed nets (generated,
# committed)
doc-eco-picture: eco-picture-changes-pve_lane
	cp $(pve_lane_ECO_DIR)/pictures/pve_lane_changes.png doc/pve_lane_eco14.png
.PHONY: doc-eco-picture

# The [frozen] starts of release 1.3: die, rows, pins and placed macros of
# release 1.2's routed databases (generated, committed). RELEASE_1_2_BUILD is
# the build folder of a checkout of commit 3606a8e after make signoff there.
RELEASE_1_2_BUILD ?=
release-abstracts:
	@[ -n "$(RELEASE_1_2_BUILD)" ] || { echo "release-abstracts: set RELEASE_1_2_BUILD"; exit 1; }
	python3 scripts/release_abstract.py $(RELEASE_1_2_BUILD)/eco/pve_top/15_repair.def signoff/release_1.2/pve_top.def \
		"pve_top of release 1.2 (commit 3606a8e), from its routed database" pve_lane $(pve_top_MACROS)
	python3 scripts/release_abstract.py $(RELEASE_1_2_BUILD)/eco/pve_lane/15_repair.def signoff/release_1.2/pve_lane.def \
		"pve_lane of release 1.2 (commit 3606a8e), from its routed database" $(pve_lane_MACROS)
.PHONY: release-abstracts

# Every level from a clean checkout: release 1.3's layouts from their
# sources, the ECO of release 1.4 on them (eco/, flow/eco.mk) with its views,
# GDS and hand-off, then the sign-off of every configuration whose figures
# runs/signoff.csv records: release 1.3's lane and top, on which the ECO
# starts, then the lane's ECO and the top's. Then the project's own checks on
# the ECO's databases and patched RTL, and the ECO comparison's check on a bad
# input. The commands run even when an earlier one fails, and make fails if
# any did. SIGNOFF_FLAGS=--release gives the release bars.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS = pve_lane pve_top pve_lane_eco pve_top_eco
signoff: $(foreach level,$(LEVELS),eco-$(level) gds-$(level) eco-$(level)-final) views-pve_lane power-sources
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) eco-signoff-checks || status=1; \
	$(MAKE) test-eco-compare-pve_lane || status=1; \
	exit $$status

# the project's own checks on the ECO's databases and patched RTL
eco-signoff-checks:
	$(MAKE) signoff-checks CHECK_BUILD=$(ECO_DIR) CHECK_STAGE=$(ECO_LAST) CHECK_RTL=$(ECO_SRC) \
		CHECKS_DIR=$(ECO_DIR)/checks CHECK_CLASSES=eco-cell-classes
.PHONY: eco-signoff-checks
