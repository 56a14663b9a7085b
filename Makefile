# Kasama-NIF build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Metal-only ECO on the spare cells, from patches in eco/
ECO ?= eco
ECO_DIR ?= build/$(ECO)
ECO_SRC = $(ECO_DIR)/src

include tools/tools.mk
include checks/views.mk
include flow/nif_plane/plane.mk
include flow/nif_top/top.mk
include model/model.mk
include tb/bench.mk
include tb/rejected.mk
include checks/netsim.mk
include checks/checks.mk
include flow/handoff.mk
include flow/eco/eco.mk
include flow/measure.mk

SIGNOFF ?= signoff
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
CI_DIR ?= build/ci

# Release 2.0 from committed files: both layouts and their hand-off views
all: release

release: handoff

handoff: plane-gds plane-abstract top-gds top-abstract
	@$(MAKE) --no-print-directory handoff-views
	@echo "handoff: the views of release 2.0 and their manifests under $(HANDOFF_DIR)"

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

ci-function: ci-function-plane ci-function-top

ci-function-plane:
	@mkdir -p $(CI_DIR)
	$(call function_checks,nif_plane,$(CI_FUNCTION_CHECKS))

ci-function-top:
	@mkdir -p $(CI_DIR)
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

# Whole sign-off of both levels, the plane first, then the project's checks
# and the hand-off views, whose drop maps come from these runs. Note that
# make -n still runs this recipe, sign-off included, because it calls make.
signoff: plane-gds plane-abstract top-gds top-abstract cell-kinds
	@failed=""; \
	for level in nif_plane nif_top; do \
	    $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_ARGS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) netsim checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory handoff-views HANDOFF_SIGNOFF_DIR=build/signoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels, the project's checks and the hand-off views of release 2.0 passed"

# The top's DRC with the kit's extra rules, which the release setting
# leaves out at this size, from a copy of the configuration made here
SIGNOFF_EXTRA_DIR ?= build/signoff_extra
SIGNOFF_EXTRA_CONFIG ?= signoff/nif_top.toml
SIGNOFF_EXTRA_PLANE_GDS ?= $(PLANE_LAYOUT_DIR)/final.gds

# The command keeps the planes as black boxes only where it finds a run of
# the plane in which drc and lvs passed on the same GDS. Stop otherwise,
# because it then reads the planes flat and checks inside the kit's banks.
SIGNOFF_PLANE_REPORT ?= build/signoff/nif_plane/report.json

signoff-drc-extra:
	@$(PYTHON) -c 'import hashlib, json, sys; \
	    report = json.load(open(sys.argv[1])); gds = sys.argv[2]; \
	    digest = hashlib.sha256(open(gds, "rb").read()).hexdigest(); \
	    checks = report["checks"]; \
	    ok = report["inputs"].get(gds) == digest and all(checks.get(name, {}).get("status") == "pass" for name in ("drc", "lvs")); \
	    print("signoff: the plane run " + sys.argv[1] + (" passed drc and lvs on " if ok else " did not pass drc and lvs on ") + gds); \
	    sys.exit(0 if ok else 1)' $(SIGNOFF_PLANE_REPORT) $(SIGNOFF_EXTRA_PLANE_GDS) || \
	    { echo "signoff: run the plane's whole sign-off on this GDS first"; exit 1; }
	@mkdir -p $(SIGNOFF_EXTRA_DIR)
	@sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_EXTRA_CONFIG) > $(SIGNOFF_EXTRA_DIR)/nif_top.toml
	@grep -q '^extra_rules = true$$' $(SIGNOFF_EXTRA_DIR)/nif_top.toml || { echo "signoff: extra_rules not found"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_EXTRA_DIR)/nif_top.toml --only drc --out $(SIGNOFF_EXTRA_DIR)/nif_top

# Placed cells of each level by kind
KIT_LEF_DIR ?= $(PLATFORM_DIR)/lef
CELL_KIND_LEFS = $(KIT_LEF_DIR)/sg13g2_tech.lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef \
    $(KIT_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

cell-kinds: $(PLANE_LAYOUT_DIR)/final.odb $(TOP_LAYOUT_DIR)/final.odb
	@$(PYTHON) flow/common/cell_kinds.py --def $(PLANE_LAYOUT_DIR)/final.def --synth $(PLANE_SYNTH_DIR)/synth.v \
	    --lef $(CELL_KIND_LEFS) --title "Placed cells of nif_plane" --out $(PLANE_LAYOUT_DIR)/reports/cell_kinds.rst
	@$(PYTHON) flow/common/cell_kinds.py --def $(TOP_LAYOUT_DIR)/final.def --synth $(TOP_SYNTH_DIR)/synth.v \
	    --lef $(CELL_KIND_LEFS) $(PLANE_LAYOUT_DIR)/nif_plane.lef --clamps '^u_iso' \
	    --title "Placed cells of nif_top" --out $(TOP_LAYOUT_DIR)/reports/cell_kinds.rst

.PHONY: all release handoff picture ci ci-function ci-function-plane ci-function-top ci-plane ci-early \
    signoff signoff-drc-extra cell-kinds
