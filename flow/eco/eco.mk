# Functional ECO on the routed layouts of the release that make builds
#
# An ECO is a pair of patches in eco/ (RTL and testbench, for patch -p1).
# make applies them to a copy of rtl/ and tb/ under build/ECO/src and
# writes the design files of both levels for that copy. The released RTL
# and its build stay as they are.

ECO_PATCHES = $(wildcard eco/*.patch)
ECO_SOURCES = $(shell find rtl tb -type f | sort)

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

# Plan of the plane's ECO: the registers that the patch changes, and the
# cones to bring into the layout, proved equal to the patched RTL's
# netlist before the layout is touched. A register whose cone still
# differs is brought over whole on the next try.
ECO_PLANE_DIR = $(ECO_DIR)/nif_plane
ECO_START_DIR = $(PLANE_LAYOUT_DIR)
ECO_PLAN_WORDS = --old $(ECO_START_DIR)/final.v --new $(ECO_SYNTH_DIR)/synth.v --lib $(SYNTH_LIBS) \
    --top nif_plane --prefix $(ECO) --layout_outputs 'scan_out*'

$(ECO_PLANE_DIR)/plan.tcl: $(ECO_SYNTH_DIR)/synth.v $(ECO_START_DIR)/final.odb flow/eco/eco_diff.py tools/equiv_points.py
	@mkdir -p $(ECO_PLANE_DIR)/plan
	@echo "eco: registers that the patch changes, in $(ECO_PLANE_DIR)/plan"
	@$(ECO_EQUIV_POINTS) --golden $(PLANE_SYNTH_DIR)/synth.v --candidate $(ECO_SYNTH_DIR)/synth.v \
	    --work $(ECO_PLANE_DIR)/plan/changed --out $(ECO_PLANE_DIR)/plan/changed.txt; \
	    [ $$? -eq 1 ] || { echo "eco: no list of changed registers"; exit 1; }
	@: > $(ECO_PLANE_DIR)/plan/whole.txt
	@for attempt in 1 2 3; do \
	    $(PYTHON) flow/eco/eco_diff.py $(ECO_PLAN_WORDS) --changed $(ECO_PLANE_DIR)/plan/changed.txt \
	        --whole $(ECO_PLANE_DIR)/plan/whole.txt --out $(ECO_PLANE_DIR)/plan/plan.json \
	        --netlist $(ECO_PLANE_DIR)/plan/edited.v > $(ECO_PLANE_DIR)/plan/plan.log || { cat $(ECO_PLANE_DIR)/plan/plan.log; exit 1; }; \
	    grep -v '^eco: changed\|^eco: added' $(ECO_PLANE_DIR)/plan/plan.log; \
	    $(ECO_EQUIV_POINTS) --golden $(ECO_SYNTH_DIR)/synth.v --candidate $(ECO_PLANE_DIR)/plan/edited.v \
	        --constant scan_en=0 --ignore 'scan_out*' --work $(ECO_PLANE_DIR)/plan/check \
	        --out $(ECO_PLANE_DIR)/plan/differ.txt; status=$$?; \
	    if [ $$status -eq 0 ]; then cp $(ECO_PLANE_DIR)/plan/plan.tcl $@; exit 0; fi; \
	    [ $$status -eq 1 ] || exit 1; \
	    cat $(ECO_PLANE_DIR)/plan/differ.txt >> $(ECO_PLANE_DIR)/plan/whole.txt; \
	done; echo "eco: the plan is not equivalent after three tries"; exit 1

eco-plan: $(ECO_PLANE_DIR)/plan.tcl

# Layout steps of the plane's ECO, each from the database of the one before
ECO_STEPS = edit place scan repair route final
eco_step_input = $(if $(filter edit,$(1)),$(ECO_PLANE_DIR)/plan.tcl,$(ECO_PLANE_DIR)/$(2).odb)
eco_step_db = $(if $(filter final,$(1)),final,eco_$(1))
eco_env = LAYOUT_DIR=$(ECO_PLANE_DIR) LAYOUT_NETLIST=$(ECO_SYNTH_DIR)/synth.v LAYOUT_SDC=$(PLANE_LAYOUT_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) ECO_PREFIX=$(ECO) ECO_START=$(ECO_START_DIR)/final.odb \
    ECO_START_CHAINS=$(ECO_START_DIR)/reports/scan_chains.rpt
ECO_PROGRESS = '^== \|^eco:\|^scan: chain\|^routing:\|setup at\|hold at\|DPL-9537\|Error\|ERROR'

define eco_step
$(ECO_PLANE_DIR)/sums/$(1).md5: $(call eco_step_input,$(1),$(2)) flow/eco/$(1).tcl flow/eco/eco.tcl $(PLANE_SCRIPTS) \
    $(PLANE_LAYOUT_SDC) plane-inputs
	@mkdir -p $$(@D)
	@md5sum $$(filter-out plane-inputs,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_PLANE_DIR)/$(call eco_step_db,$(1)).odb: SHELL := /bin/bash
$(ECO_PLANE_DIR)/$(call eco_step_db,$(1)).odb: $(ECO_PLANE_DIR)/sums/$(1).md5
	@mkdir -p $(ECO_PLANE_DIR)/logs $(ECO_PLANE_DIR)/reports
	@rm -f $$@
	@echo "eco: nif_plane $(1), log in $(ECO_PLANE_DIR)/logs/$(1).log"
	@set -o pipefail; $$(eco_env) $$(PNR) -threads $$(PNR_THREADS) -no_splash -exit flow/eco/$(1).tcl 2>&1 | \
	    tee $(ECO_PLANE_DIR)/logs/$(1).log | grep --line-buffered -v 'clocked by\|joins chain' | grep --line-buffered $(ECO_PROGRESS)

eco-plane-$(1): $(ECO_PLANE_DIR)/$(call eco_step_db,$(1)).odb
endef

$(eval $(call eco_step,edit,))
$(eval $(call eco_step,place,eco_edit))
$(eval $(call eco_step,scan,eco_place))
$(eval $(call eco_step,repair,eco_scan))
$(eval $(call eco_step,route,eco_repair))
$(eval $(call eco_step,final,eco_route))

# GDS and views of the changed plane, by the plane's own recipes
$(ECO_PLANE_DIR)/final.gds: $(ECO_PLANE_DIR)/final.odb flow/common/def2gds.py
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/common/def2gds.py -rd def=$(ECO_PLANE_DIR)/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(abspath $(PLANE_LEF_FILES))" \
	    -rd layouts="$(abspath $(PLANE_GDS_FILES))" > $(ECO_PLANE_DIR)/logs/gds.log 2>&1 || \
	    { tail -n 20 $(ECO_PLANE_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_PLANE_DIR)/logs/gds.log

eco_view_file = $(if $(filter lef,$(1)),$(ECO_PLANE_DIR)/nif_plane.lef,$(ECO_PLANE_DIR)/nif_plane_$(1).lib)

define eco_view
$(call eco_view_file,$(1)): $(ECO_PLANE_DIR)/final.odb $(PLANE_LAYOUT_SDC) $(PLANE_FLOW)/abstract.tcl $(PLANE_SCRIPTS)
	@rm -f $$@
	@echo "eco: nif_plane view $(1)"
	@$$(eco_env) LAYOUT_VIEW=$(1) $$(PNR) -threads $$(PNR_THREADS) -no_splash -exit \
	    $(PLANE_FLOW)/abstract.tcl > $(ECO_PLANE_DIR)/logs/view_$(1).log 2>&1 || \
	    { tail -n 30 $(ECO_PLANE_DIR)/logs/view_$(1).log; exit 1; }
endef

$(foreach view,lef $(PLANE_CORNERS),$(eval $(call eco_view,$(view))))

eco-plane: $(ECO_PLANE_DIR)/final.gds $(foreach view,lef $(PLANE_CORNERS),$(call eco_view_file,$(view)))

.PHONY: eco-plan eco-plane $(addprefix eco-plane-,$(ECO_STEPS))
include flow/eco/top.mk
