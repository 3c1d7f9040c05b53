# ASTRAGAL-PVE: RTL, bench, layout and sign-off of both levels
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
export TMPDIR ?= /tmp

include flow/flow.mk
include tools/equivalence.mk
include tools/checks.mk
include scripts/checks.mk
include tb/bench.mk
include model/murphi/model.mk

.PHONY: help ci signoff lock signoff-levels

help:
	@echo "make bench      testbench runs on the RTL"
	@echo "make ci         the checks that run on every landing"
	@echo "make model      protocol model check (outside CI)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"

lock:
	signoff lock

# checks of every landing: sources, bench, coverage and mutants at both
# levels (coverage since RTL freeze), the bench with the direct-write checker,
# the lane through global placement with its gates, equivalence of that
# netlist, the constraints of both levels, and the floorplan and scan targets
SIGNOFF_CI = $(BUILD)/signoff_ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-signoff bench ci-pve_lane ci-floorplan equivalence-pve_lane equivalence-pve_top ci-early check-withdrawn test-withdrawn

ci-signoff:
	signoff run signoff/pve_lane.toml --only $(CI_CHECKS) -j 8 --out $(SIGNOFF_CI)/pve_lane
	signoff run signoff/pve_top.toml --only $(CI_CHECKS) -j 8 --out $(SIGNOFF_CI)/pve_top

# the floorplan and scan targets hold on the legal placement
ci-floorplan: check-floorplan-pve_lane

ci-early: $(pve_lane_DIR)/6_global_place.odb $(pve_top_DIR)/synth/synth.v views-pve_lane
	signoff run signoff/pve_lane.toml --early $(pve_lane_DIR)/6_global_place.def -j 4
	signoff run signoff/pve_top.toml --early $(pve_top_DIR)/synth/synth.v -j 4

.PHONY: ci-signoff ci-floorplan ci-early

# pictures of both routed levels for the documents, and a small one of the
# block for the README (generated, committed)
doc-pictures: picture-pve_top picture-pve_lane
	convert $(pve_top_DIR)/pictures/pve_top.png -resize 900x doc/pve_top.png
	convert $(pve_lane_DIR)/pictures/pve_lane.png -resize 900x doc/pve_lane.png
	convert $(pve_top_DIR)/pictures/pve_top.png -resize 280x doc/pve_top_small.png
.PHONY: doc-pictures

# every level from the sources to GDS, the ECO stage included, then the
# sign-off of the lane, of the top, and the project's own checks; the
# commands run even when an earlier one fails, and make fails if any did
signoff: handoff eco-pve_lane eco-pve_top power-sources
	status=0; \
	signoff run signoff/pve_lane.toml -j 8 || status=1; \
	signoff run signoff/pve_top.toml -j 8 || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status
