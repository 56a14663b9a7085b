# Metal-only ECO on the spare cells

# An ECO is a pair of patches in eco/ (RTL and testbench, for patch -p1),
# applied to a copy of rtl/ and tb/ under build/ECO/src. The released RTL
# and its build stay as they are.
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_SOURCES = $(shell find rtl tb -type f | sort)

# Stop at once when an ECO target is asked for without a patch, because
# the plan and arrival steps would first build the release's layouts.
ECO_GOALS = eco eco-source eco-reference eco-plane eco-top eco-plane-layout eco-top-layout eco-checks \
    check-eco-pairs check-eco-pairs-bad check-antenna-strict-eco
ifneq ($(filter $(ECO_GOALS) $(ECO_DIR)/%,$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCHES),)
$(error eco: no patch in eco/, so there is no ECO to make (see flow/eco/README.rst))
endif
endif

# Patched copy of the RTL and testbench, redone when a patch or a source
# changes content
$(ECO_SRC)/inputs.md5: $(ECO_PATCHES) $(ECO_SOURCES)
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.md5 flow/eco/design_json.py
	@if [ -z "$(ECO_PATCHES)" ]; then echo "eco: no patch in eco/"; exit 1; fi
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DIR)/designs
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_DIR)/designs
	@for level in nif_plane nif_top; do \
	    $(PYTHON) flow/eco/design_json.py designs/$$level.json $(ECO_SRC) $(ECO_DIR)/designs/$$level.json; \
	done
	@touch $@
	@echo "eco: $(ECO_PATCHES) applied to a copy of rtl/ and tb/ in $(ECO_SRC)"

eco-source: $(ECO_SRC)/applied

.PHONY: eco-source

# Each level: a plan of the changed logic on the spare kinds from the
# routed netlist, clock arrivals at both corners, the edit of the spares,
# its proof against the reference netlist, an incremental route of the
# changed nets and the final database, each step keyed by its inputs'
# content
ECO_PLANE_DIR = $(ECO_DIR)/nif_plane
ECO_TOP_DIR = $(ECO_DIR)/nif_top
ECO_FUNCTIONS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_SCRIPTS = flow/eco/eco.tcl $(PLANE_SCRIPTS) $(TOP_LAYOUT_SCRIPTS)
ECO_PROGRESS = '^== \|^eco:\|^routing:\|setup at\|hold at\|Error\|ERROR'

eco_dir_nif_plane = $(ECO_PLANE_DIR)
eco_dir_nif_top = $(ECO_TOP_DIR)
eco_base_nif_plane = $(PLANE_LAYOUT_DIR)
eco_base_nif_top = $(TOP_LAYOUT_DIR)
eco_reference_nif_plane = $(ECO_REF_PLANE_DIR)/synth.v
eco_reference_nif_top = $(ECO_REF_TOP_DIR)/synth.v
eco_equiv_nif_plane = $(ECO_EQUIV_PLANE)
eco_equiv_nif_top = $(ECO_EQUIV_TOP) $(ECO_PLANE_DIR)/nif_plane_slow.lib
eco_env_nif_plane = LAYOUT_DIR=$(ECO_PLANE_DIR) LAYOUT_SDC=$(PLANE_LAYOUT_SDC)
eco_env_nif_top = TOP_LAYOUT_DIR=$(ECO_TOP_DIR) TOP_LAYOUT_SDC=$(TOP_LAYOUT_SDC) TOP_LAYOUT_FUNC_SDC=$(TOP_LAYOUT_FUNC_SDC) \
    TOP_LAYOUT_PLANE_LEF=$(ECO_PLANE_DIR)/nif_plane.lef \
    TOP_LAYOUT_PLANE_LIB_SLOW=$(ECO_PLANE_DIR)/nif_plane_slow.lib \
    TOP_LAYOUT_PLANE_LIB_FAST=$(ECO_PLANE_DIR)/nif_plane_fast.lib \
    TOP_LAYOUT_PLANE_LIB_TYP=$(ECO_PLANE_DIR)/nif_plane_typ.lib
# the top's arrivals and plan read the release as it was built
eco_inputs_nif_top = $(addprefix $(ECO_PLANE_DIR)/nif_plane,.lef _slow.lib _fast.lib _typ.lib)
eco_env = $(eco_env_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) ECO_LEVEL=$(1) ECO_PREFIX=$(ECO) \
    ECO_START=$(eco_base_$(1))/final.odb ECO_START_SPEF=$(eco_base_$(1))/final.spef

eco_sum = $(eco_dir_$(1))/sums/$(2).md5
define eco_content
$(call eco_sum,$(1),$(2)): $(3) eco-inputs
	@mkdir -p $$(@D)
	@md5sum $$(filter-out eco-inputs,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one ECO script of a level and keep its log
define eco_run
	@mkdir -p $(eco_dir_$(1))/logs $(eco_dir_$(1))/reports
	@echo "eco: $(1) $(2), log in $(eco_dir_$(1))/logs/$(2).log"
	@set -o pipefail; $(call eco_env,$(1)) $(3) $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/eco/$(4).tcl 2>&1 | \
	    tee $(eco_dir_$(1))/logs/$(2).log | grep --line-buffered $(ECO_PROGRESS) | grep -v '^eco: .*/.* from '
endef

define eco_level
$(call eco_content,$(1),plan,$(eco_base_$(1))/final.v flow/eco/spare_plan.py)
$(eco_dir_$(1))/plan.tcl: $(call eco_sum,$(1),plan)
	@mkdir -p $$(@D)
	@$(PYTHON) flow/eco/spare_plan.py --netlist $(eco_base_$(1))/final.v --liberty $(ECO_FUNCTIONS) \
	    --level $(1) --out $$@

$(call eco_content,$(1),arrivals_slow,$(eco_base_$(1))/final.odb $(eco_base_$(1))/final.spef flow/eco/arrivals.tcl \
    $(ECO_SCRIPTS))
$(call eco_content,$(1),arrivals_fast,$(eco_base_$(1))/final.odb $(eco_base_$(1))/final.spef flow/eco/arrivals.tcl \
    $(ECO_SCRIPTS))
$(eco_dir_$(1))/reports/arrivals_%.tsv: $(call eco_sum,$(1),arrivals_%)
	$$(call eco_run,$(1),arrivals_$$*,ECO_CORNER=$$*,arrivals)

$(call eco_content,$(1),edit,$(eco_dir_$(1))/plan.tcl $(eco_dir_$(1))/reports/arrivals_slow.tsv \
    $(eco_dir_$(1))/reports/arrivals_fast.tsv flow/eco/edit.tcl $(ECO_SCRIPTS))
$(eco_dir_$(1))/eco_edit.odb: $(call eco_sum,$(1),edit)
	@rm -f $$@
	$$(call eco_run,$(1),edit,,edit)

# Prove the edited netlist equal to the reference before the layout is
# routed, with the spare registers under the reference's names
$(eco_dir_$(1))/equiv.txt: $(eco_dir_$(1))/eco_edit.odb $(eco_reference_$(1)) flow/eco/reference_names.py tools/equiv_points.py \
    $(eco_inputs_$(1))
	@rm -f $$@
	@$(PYTHON) flow/eco/reference_names.py --netlist $(eco_dir_$(1))/edited.v --plan $(eco_dir_$(1))/plan.tcl \
	    --spares $(eco_dir_$(1))/reports/eco_spares.txt --reference $(eco_reference_$(1)) \
	    --out $(eco_dir_$(1))/edited_named.v
	@$(eco_equiv_$(1)) --dead 'spare_*' --golden $(eco_reference_$(1)) --candidate $(eco_dir_$(1))/edited_named.v \
	    --work $(eco_dir_$(1))/equiv --out $$@.new || { echo "eco: the edited $(1) differs from its reference"; exit 1; }
	@mv $$@.new $$@

$(call eco_content,$(1),route,$(eco_dir_$(1))/eco_edit.odb $(eco_dir_$(1))/equiv.txt flow/eco/route.tcl $(ECO_SCRIPTS))
$(eco_dir_$(1))/eco_route.odb: $(call eco_sum,$(1),route)
	@rm -f $$@
	$$(call eco_run,$(1),route,,route)

$(call eco_content,$(1),final,$(eco_dir_$(1))/eco_route.odb flow/eco/final.tcl $(ECO_SCRIPTS) $(eco_inputs_$(1)))
$(eco_dir_$(1))/final.odb: $(call eco_sum,$(1),final)
	@rm -f $$@
	$$(call eco_run,$(1),final,,final)

# The chains are those of the release, since the spare registers stay off
# them and no chain pin moves
$(eco_dir_$(1))/reports/scan_chains.rpt: $(eco_dir_$(1))/final.odb $(eco_base_$(1))/reports/scan_chains.rpt
	@grep -q "SC[DE] from" $(eco_dir_$(1))/logs/edit.log && { echo "eco: a scan pin of a spare moved"; exit 1; } || true
	@cp $(eco_base_$(1))/reports/scan_chains.rpt $$@

eco-$(subst nif_,,$(1))-layout: $(eco_dir_$(1))/final.odb $(eco_dir_$(1))/reports/scan_chains.rpt
endef

eco-inputs:

$(eval $(call eco_level,nif_plane))
$(eval $(call eco_level,nif_top))

# GDS and views of the changed plane, by the plane's own recipes. Its
# abstract must equal the release's, since the top's routes reach its pins.
$(ECO_PLANE_DIR)/final.gds: $(ECO_PLANE_DIR)/final.odb flow/common/def2gds.py
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/common/def2gds.py -rd def=$(ECO_PLANE_DIR)/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(abspath $(PLANE_LEF_FILES))" \
	    -rd layouts="$(abspath $(PLANE_GDS_FILES))" > $(ECO_PLANE_DIR)/logs/gds.log 2>&1 || \
	    { tail -n 20 $(ECO_PLANE_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_PLANE_DIR)/logs/gds.log

eco_plane_view_file = $(if $(filter lef,$(1)),$(ECO_PLANE_DIR)/nif_plane.lef,$(ECO_PLANE_DIR)/nif_plane_$(1).lib)

define eco_plane_view
$(call eco_plane_view_file,$(1)): $(ECO_PLANE_DIR)/final.odb $(PLANE_LAYOUT_SDC) $(PLANE_FLOW)/abstract.tcl $(PLANE_SCRIPTS)
	@rm -f $$@
	@echo "eco: nif_plane view $(1)"
	@LAYOUT_DIR=$(ECO_PLANE_DIR) LAYOUT_SDC=$(PLANE_LAYOUT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_VIEW=$(1) \
	    $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(PLANE_FLOW)/abstract.tcl \
	    > $(ECO_PLANE_DIR)/logs/view_$(1).log 2>&1 || { tail -n 30 $(ECO_PLANE_DIR)/logs/view_$(1).log; exit 1; }
endef

$(foreach view,lef $(PLANE_CORNERS),$(eval $(call eco_plane_view,$(view))))

$(ECO_PLANE_DIR)/reports/abstract.txt: SHELL := /bin/bash
$(ECO_PLANE_DIR)/reports/abstract.txt: $(ECO_PLANE_DIR)/nif_plane.lef $(PLANE_LAYOUT_DIR)/nif_plane.lef
	@diff <(grep -v '^#' $(PLANE_LAYOUT_DIR)/nif_plane.lef) <(grep -v '^#' $(ECO_PLANE_DIR)/nif_plane.lef) > $@.diff || \
	    { head -n 20 $@.diff; echo "eco: the plane's abstract differs from the release's"; exit 1; }
	@echo "eco: the plane's abstract equals $(PLANE_LAYOUT_DIR)/nif_plane.lef" | tee $@
	@rm -f $@.diff

# The release's congested global-route cells by layer, and whether the
# changed nets pass through them
$(ECO_PLANE_DIR)/reports/base_congestion.rpt: $(PLANE_LAYOUT_DIR)/grt.odb flow/eco/congestion.tcl $(ECO_SCRIPTS)
	$(call eco_run,nif_plane,congestion,ECO_GLOBAL_START=$(PLANE_LAYOUT_DIR)/grt.odb,congestion)

$(ECO_PLANE_DIR)/reports/congestion.txt: $(PLANE_LAYOUT_DIR)/reports/grt_congestion.rpt $(ECO_PLANE_DIR)/final.odb \
    $(ECO_PLANE_DIR)/reports/base_congestion.rpt flow/eco/congestion.py
	@$(PYTHON) flow/eco/congestion.py --report $(PLANE_LAYOUT_DIR)/reports/grt_congestion.rpt \
	    --def $(ECO_PLANE_DIR)/final.def --nets $(ECO_PLANE_DIR)/reports/eco_nets.txt > $@.new
	@grep -A8 'Final congestion report' $(ECO_PLANE_DIR)/logs/congestion.log >> $@.new
	@mv $@.new $@
	@grep 'crossings\|cells over' $@

ECO_PLANE_FILES = $(ECO_PLANE_DIR)/reports/congestion.txt $(ECO_PLANE_DIR)/reports/scan_chains.rpt $(ECO_PLANE_DIR)/final.gds $(foreach view,lef $(PLANE_CORNERS),$(call eco_plane_view_file,$(view))) \
    $(ECO_PLANE_DIR)/reports/abstract.txt

eco-plane: $(ECO_PLANE_FILES)

# Merged GDS of the top with the changed plane, and the top's views
ECO_TOP_GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ECO_PLANE_DIR)/final.gds
ECO_TOP_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(ECO_PLANE_DIR)/nif_plane.lef

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.odb $(ECO_PLANE_DIR)/final.gds flow/common/def2gds.py
	@rm -f $@
	@echo "eco: top GDS with the changed plane, log in $(ECO_TOP_DIR)/logs/gds.log"
	@$(KLAYOUT) -zz -r flow/common/def2gds.py -rd def=$(ECO_TOP_DIR)/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(abspath $(ECO_TOP_LEF_FILES))" \
	    -rd layouts="$(abspath $(ECO_TOP_GDS_FILES))" > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || \
	    { tail -n 20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_TOP_DIR)/logs/gds.log

eco_top_view_file = $(if $(filter lef,$(1)),$(ECO_TOP_DIR)/nif_top.lef,$(ECO_TOP_DIR)/nif_top_$(1).lib)

define eco_top_view
$(call eco_top_view_file,$(1)): $(ECO_TOP_DIR)/final.odb flow/nif_top/abstract.tcl $(TOP_LAYOUT_SCRIPTS) $(eco_inputs_nif_top)
	@rm -f $$@
	@echo "eco: nif_top view $(1), log in $(ECO_TOP_DIR)/logs/view_$(1).log"
	@$(eco_env_nif_top) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_VIEW=$(1) \
	    $(PNR) -threads $(TOP_LAYOUT_THREADS) -exit flow/nif_top/abstract.tcl \
	    > $(ECO_TOP_DIR)/logs/view_$(1).log 2>&1 || { tail -n 30 $(ECO_TOP_DIR)/logs/view_$(1).log; exit 1; }
endef

$(foreach view,$(TOP_VIEWS),$(eval $(call eco_top_view,$(view))))

ECO_TOP_FILES = $(ECO_TOP_DIR)/reports/scan_chains.rpt $(ECO_TOP_DIR)/final.gds $(foreach view,$(TOP_VIEWS),$(call eco_top_view_file,$(view)))

eco-top: $(ECO_TOP_FILES)

eco: eco-plane eco-top
	@echo "eco: $(ECO) on both levels in $(ECO_DIR)"

.PHONY: eco-inputs eco-plane eco-top eco eco-plane-layout eco-top-layout

# Checks, netlist simulations and hand-off views of the ECO

# Each reads the ECO's layouts, design files and sign-off runs, and
# writes into a folder of its own beside the release's.
ECO_SIGNOFF_DIR ?= build/signoff
# as the ECO's sign-off configurations name their runs
ECO_PLANE_RUN ?= nif_plane-$(ECO)
ECO_TOP_RUN ?= nif_top-$(ECO)

ECO_NETSIM_SETTINGS = NETSIM_DIR=build/netsim/$(ECO) NETSIM_PLANE_LAYOUT=$(ECO_PLANE_DIR) \
    NETSIM_TOP_LAYOUT=$(ECO_TOP_DIR) NETSIM_PLANE_DESIGN=$(ECO_DIR)/designs/nif_plane.json \
    NETSIM_TOP_SYNTH=$(ECO_REF_TOP_DIR)/synth.v NETSIM_BENCH_DIR=$(ECO_SRC)/tb
ECO_CHECK_SETTINGS = CHECK_DIR=build/checks/$(ECO) CHECK_PLANE_DIR=$(ECO_PLANE_DIR) CHECK_TOP_DIR=$(ECO_TOP_DIR) \
    CHECK_SIGNOFF_CONFIG=signoff/nif_top_$(ECO).toml CHECK_TOP_DESIGN=$(ECO_DIR)/designs/nif_top.json \
    CHECK_PLANE_REPORT=$(ECO_SIGNOFF_DIR)/$(ECO_PLANE_RUN)/report.json \
    CHECK_TOP_REPORT=$(ECO_SIGNOFF_DIR)/$(ECO_TOP_RUN)/report.json
ECO_HANDOFF_SETTINGS = HANDOFF_DIR=build/handoff/$(ECO) HANDOFF_PLANE_DIR=$(ECO_PLANE_DIR) HANDOFF_TOP_DIR=$(ECO_TOP_DIR) \
    HANDOFF_PLANE_SYNTH=$(ECO_REF_PLANE_DIR)/synth.v HANDOFF_TOP_SYNTH=$(ECO_REF_TOP_DIR)/synth.v \
    HANDOFF_PLANE_CONFIG=signoff/nif_plane_$(ECO).toml HANDOFF_TOP_CONFIG=signoff/nif_top_$(ECO).toml \
    HANDOFF_PLANE_RUN=$(ECO_PLANE_RUN) HANDOFF_TOP_RUN=$(ECO_TOP_RUN)

eco-checks: eco
	@failed=""; \
	$(MAKE) --no-print-directory netsim checks $(ECO_NETSIM_SETTINGS) $(ECO_CHECK_SETTINGS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_SETTINGS) HANDOFF_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) || \
	    failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "eco: failed:$$failed"; exit 1; fi; \
	echo "eco: the project's checks and the hand-off views of $(ECO) passed"

.PHONY: eco-checks

# Pairs that the top's spare registers join, on the clock skew check's
# arrivals of the ECO layouts. The plane's new registers are judged by the
# plane's spread, which bounds every pair inside a plane.
ECO_PAIRS = $(PYTHON) flow/eco/new_pairs.py --skew-dir build/checks/$(ECO)/skew --spares $(ECO_TOP_DIR)/reports/eco_spares.txt

check-eco-pairs:
	@$(ECO_PAIRS) --limit 0.22

check-eco-pairs-bad:
	@$(ECO_PAIRS) --limit 0.05 > build/checks/$(ECO)/pairs_bad.log; status=$$?; grep '^FAIL' build/checks/$(ECO)/pairs_bad.log; \
	    if [ $$status -ne 1 ]; then echo "check: the pairs check passed a 0.05 ns limit"; exit 1; fi; \
	    echo "check: the pairs check failed at a 0.05 ns limit, as it must"

.PHONY: check-eco-pairs check-eco-pairs-bad

# The strict antenna reading of the ECO's merged GDS
check-antenna-strict-eco:
	@$(MAKE) --no-print-directory check-antenna-strict $(ECO_CHECK_SETTINGS)

.PHONY: check-antenna-strict-eco
