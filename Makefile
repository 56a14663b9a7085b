# Kasama-NIF build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/nif_plane/plane.mk
include flow/nif_top/top.mk
include model/model.mk
include tb/bench.mk
include checks/netsim.mk
include checks/checks.mk

SIGNOFF ?= signoff
CI_DIR ?= build/ci

# Everything from committed files: both levels to GDS and the hand-off views
all: handoff

handoff: plane-gds plane-abstract top-gds top-abstract
	@echo "handoff: GDS, LEF, Liberty, netlists and SPEF of both levels under build/nif_plane and build/nif_top"

# Small picture of the whole block for the README
runs/nif_top.png: $(TOP_LAYOUT_DIR)/final.gds flow/common/gds_picture.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/common/gds_picture.py -rd gds=$< -rd out=$@ \
	    -rd width=1200 -rd height=250

picture: runs/nif_top.png

# Function checks of one level, in a folder of their own
define function_checks
	@echo "ci: sign-off $(2) of $(1)"
	@$(SIGNOFF) run signoff/$(1).toml --only $(2) --out $(CI_DIR)/$(1).function \
	    > $(CI_DIR)/$(1).function.log 2>&1; status=$$?; \
	    tail -n 25 $(CI_DIR)/$(1).function.log; exit $$status
endef

ci-function:
	@mkdir -p $(CI_DIR)
	$(call function_checks,nif_plane,$(CI_FUNCTION_CHECKS))
	$(call function_checks,nif_top,$(CI_FUNCTION_CHECKS))

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# Plane through global placement, with its floorplan check, and the placed
# netlist proved equal to the RTL
ci-plane: plane-ci
	$(MAKE) equiv-plane EQUIV_NETLIST=$(PLANE_LAYOUT_DIR)/place.v

# Early constraint checks: the placed plane and the synthesized top
ci-early: plane-place synth-top
	@mkdir -p $(CI_DIR)
	@echo "ci: early sign-off of nif_plane on its placement"
	@$(SIGNOFF) run signoff/nif_plane.toml --early $(PLANE_LAYOUT_DIR)/place.def \
	    > $(CI_DIR)/nif_plane.early.log 2>&1; status=$$?; tail -n 15 $(CI_DIR)/nif_plane.early.log; exit $$status
	@echo "ci: early sign-off of nif_top on its synthesized netlist"
	@$(SIGNOFF) run signoff/nif_top.toml --early $(TOP_SYNTH_DIR)/synth.v \
	    > $(CI_DIR)/nif_top.early.log 2>&1; status=$$?; tail -n 15 $(CI_DIR)/nif_top.early.log; exit $$status

ci: ci-function ci-plane ci-early
	@echo "ci: every step passed"

# Whole sign-off of each level, the plane first, one at a time, then the
# project's own checks of what the sign-off command does not measure
signoff: handoff
	$(SIGNOFF) run signoff/nif_plane.toml
	$(SIGNOFF) run signoff/nif_top.toml
	$(MAKE) netsim checks

.PHONY: all handoff picture ci ci-function ci-plane ci-early signoff
