# Plane partition layout

OPENROAD ?= openroad
KLAYOUT ?= klayout
PNR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

PLANE_LAYOUT_DIR ?= build/nif_plane
PLANE_LAYOUT_NETLIST ?= $(or $(PLANE_SYNTH_DIR),build/synth/nif_plane)/synth.v
PLANE_LAYOUT_SDC ?= constraints/nif_plane/nif_plane.sdc
PLANE_FLOW = flow/nif_plane
PLANE_SCRIPTS = $(addprefix flow/common/,flow.tcl checks.tcl scan.tcl ties.tcl spares.tcl top_planes.tcl) $(PLANE_FLOW)/settings.tcl $(LAYOUT_TOOL_HOOKS)
PLANE_STAGES = floorplan pdn place cts grt drt skew final
PLANE_CORNERS = slow fast typ

plane_env = LAYOUT_DIR=$(PLANE_LAYOUT_DIR) LAYOUT_NETLIST=$(PLANE_LAYOUT_NETLIST) \
    LAYOUT_SDC=$(PLANE_LAYOUT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SKEW_THREADS=$(PNR_THREADS)
plane_sum = $(PLANE_LAYOUT_DIR)/sums/$(1).md5
plane_log = $(PLANE_LAYOUT_DIR)/logs/$(1).log

# inputs of each step beyond its own script and the shared ones
plane_inputs_floorplan = $(PLANE_LAYOUT_NETLIST) $(PLANE_LAYOUT_SDC)
plane_inputs_pdn = $(PLANE_LAYOUT_DIR)/floorplan.odb
plane_inputs_place = $(PLANE_LAYOUT_DIR)/pdn.odb $(PLANE_LAYOUT_SDC)
plane_inputs_cts = $(PLANE_LAYOUT_DIR)/place.odb $(PLANE_LAYOUT_SDC)
plane_inputs_grt = $(PLANE_LAYOUT_DIR)/cts.odb $(PLANE_LAYOUT_SDC)
plane_inputs_drt = $(PLANE_LAYOUT_DIR)/grt.odb $(PLANE_LAYOUT_SDC)
plane_inputs_skew = $(PLANE_LAYOUT_DIR)/drt.odb $(PLANE_LAYOUT_SDC) $(PLANE_FLOW)/skew_pass.tcl flow/common/skew_trim.tcl
plane_inputs_final = $(PLANE_LAYOUT_DIR)/skew.odb $(PLANE_LAYOUT_SDC)
plane_inputs_gds = $(PLANE_LAYOUT_DIR)/final.odb flow/common/def2gds.py
plane_inputs_view = $(PLANE_LAYOUT_DIR)/final.odb $(PLANE_LAYOUT_SDC) $(PLANE_FLOW)/abstract.tcl $(PLANE_SCRIPTS)

# A step depends on a sum of its inputs' content, which is rewritten only
# when the content changes, so a new date alone redoes nothing.
define plane_content
$(call plane_sum,$(1)): $(2) plane-inputs
	@mkdir -p $$(@D)
	@md5sum $$(filter-out plane-inputs,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: $(1) inputs changed"; fi
endef

PLANE_PROGRESS = '^pass \|^== \|^outline\|^bank\|^pins:\|^scan:\|^constraints:\|^macros:\|^supplies:\|^placement:\|^routing:\|^[a-z]*: die\|setup at\|hold at\|Error\|ERROR'

define plane_stage
$(PLANE_LAYOUT_DIR)/$(1).odb: SHELL := /bin/bash
$(PLANE_LAYOUT_DIR)/$(1).odb: $(call plane_sum,$(1))
	@mkdir -p $(PLANE_LAYOUT_DIR)/logs
	@rm -f $$@ $(PLANE_LAYOUT_DIR)/$(1).def
	@echo "layout: nif_plane $(1), log in $(call plane_log,$(1))"
	@set -o pipefail; $$(plane_env) $$(PNR) -threads $$(PNR_THREADS) -no_splash -exit \
	    $(PLANE_FLOW)/$(1).tcl 2>&1 | tee $(call plane_log,$(1)) | grep --line-buffered $(PLANE_PROGRESS)

plane-$(1): $(PLANE_LAYOUT_DIR)/$(1).odb
endef

$(foreach stage,$(PLANE_STAGES),$(eval $(call plane_content,$(stage),\
    $(plane_inputs_$(stage)) $(PLANE_FLOW)/$(stage).tcl $(PLANE_SCRIPTS))))
$(foreach stage,$(PLANE_STAGES),$(eval $(call plane_stage,$(stage))))

# GDS of the final layout, merged with the kit's cells and the banks
PLANE_GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
PLANE_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

$(eval $(call plane_content,gds,$(plane_inputs_gds)))

$(PLANE_LAYOUT_DIR)/final.gds: $(call plane_sum,gds)
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/common/def2gds.py -rd def=$(PLANE_LAYOUT_DIR)/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(abspath $(PLANE_LEF_FILES))" \
	    -rd layouts="$(abspath $(PLANE_GDS_FILES))" > $(call plane_log,gds) 2>&1 || \
	    { tail -n 20 $(call plane_log,gds); exit 1; }
	@grep '^gds:' $(call plane_log,gds)

plane-gds: $(PLANE_LAYOUT_DIR)/final.gds

# Views for the top: the abstract, and one timing view for each corner,
# each written in a session of its own
plane_view_file = $(if $(filter lef,$(1)),$(PLANE_LAYOUT_DIR)/nif_plane.lef,$(PLANE_LAYOUT_DIR)/nif_plane_$(1).lib)
PLANE_VIEWS = $(foreach view,lef $(PLANE_CORNERS),$(call plane_view_file,$(view)))

define plane_view
$(call plane_view_file,$(1)): $(call plane_sum,view_$(1))
	@rm -f $$@
	@echo "layout: nif_plane view $(1)"
	@$$(plane_env) LAYOUT_VIEW=$(1) $$(PNR) -threads $$(PNR_THREADS) -no_splash -exit \
	    $(PLANE_FLOW)/abstract.tcl > $(call plane_log,view_$(1)) 2>&1 || \
	    { tail -n 30 $(call plane_log,view_$(1)); exit 1; }
endef

$(foreach view,lef $(PLANE_CORNERS),$(eval $(call plane_content,view_$(view),$(plane_inputs_view))))
$(foreach view,lef $(PLANE_CORNERS),$(eval $(call plane_view,$(view))))

plane-abstract: $(PLANE_VIEWS)

# Picture of a stage
PLANE_IMAGE_STAGE ?= place

$(PLANE_LAYOUT_DIR)/$(PLANE_IMAGE_STAGE).png: $(PLANE_LAYOUT_DIR)/$(PLANE_IMAGE_STAGE).odb $(PLANE_FLOW)/image.tcl
	@QT_QPA_PLATFORM=offscreen $(plane_env) LAYOUT_IMAGE_STAGE=$(PLANE_IMAGE_STAGE) \
	    $(OPENROAD) -no_splash -exit -threads $(PNR_THREADS) $(PLANE_FLOW)/image.tcl \
	    > $(call plane_log,image) 2>&1 || { tail -n 20 $(call plane_log,image); exit 1; }
	@echo "layout: picture in $@"

plane-image: $(PLANE_LAYOUT_DIR)/$(PLANE_IMAGE_STAGE).png

# Floorplan and scan check on the placed design, and on a copy that is
# broken on purpose, which it must fail
PLANE_CHECK_DEF ?= $(PLANE_LAYOUT_DIR)/place.def
PLANE_BAD_CASE = tests/cases/plane_floorplan_bad

plane-check: SHELL := /bin/bash
plane-check: $(PLANE_LAYOUT_DIR)/place.odb flow/checks/floorplan_check.tcl
	@echo "check: nif_plane floorplan and scan on $(PLANE_CHECK_DEF)"
	@set -o pipefail; $(plane_env) CHECK_DEF=$(PLANE_CHECK_DEF) $(OPENROAD) -no_splash -exit \
	    -threads $(PNR_THREADS) flow/checks/floorplan_check.tcl 2>&1 | tee $(call plane_log,check) | \
	    grep '^PASS\|^FAIL\|passed,\|^Error'

plane-check-bad: SHELL := /bin/bash
plane-check-bad: $(PLANE_LAYOUT_DIR)/place.odb flow/checks/floorplan_check.tcl \
    $(PLANE_BAD_CASE).tcl $(PLANE_BAD_CASE).expected
	@mkdir -p $(PLANE_LAYOUT_DIR)/bad
	@echo "check: nif_plane floorplan check on $(PLANE_BAD_CASE).tcl, which must fail"
	@$(plane_env) $(OPENROAD) -no_splash -exit -threads $(PNR_THREADS) $(PLANE_BAD_CASE).tcl \
	    > $(PLANE_LAYOUT_DIR)/bad/case.log 2>&1 || { tail -n 20 $(PLANE_LAYOUT_DIR)/bad/case.log; exit 1; }
	@$(plane_env) CHECK_DEF=$(PLANE_LAYOUT_DIR)/bad/place.def $(OPENROAD) -no_splash -exit \
	    -threads $(PNR_THREADS) flow/checks/floorplan_check.tcl > $(PLANE_LAYOUT_DIR)/bad/check.log 2>&1; \
	    status=$$?; grep '^FAIL\|passed,' $(PLANE_LAYOUT_DIR)/bad/check.log; \
	    if [ $$status -eq 0 ]; then echo "check: the broken floorplan passed"; exit 1; fi; \
	    for name in $$(cat $(PLANE_BAD_CASE).expected); do \
	        grep -q "^FAIL $$name:" $(PLANE_LAYOUT_DIR)/bad/check.log || \
	            { echo "check: $$name was not caught"; exit 1; }; \
	    done; echo "check: the broken floorplan failed as expected"

plane-ci: plane-place plane-check plane-check-bad

.PHONY: plane-inputs plane-gds plane-abstract plane-image plane-check plane-check-bad plane-ci \
    $(addprefix plane-,$(PLANE_STAGES))
