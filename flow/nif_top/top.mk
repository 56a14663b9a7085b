# Top layout flow

PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_LAYOUT_DIR ?= build/nif_top
TOP_LAYOUT_NETLIST ?= build/synth/nif_top/synth.v
TOP_LAYOUT_SDC ?= constraints/nif_top/nif_top.sdc
TOP_LAYOUT_FUNC_SDC ?= constraints/nif_top/func.sdc
TOP_LAYOUT_THREADS ?= 4

# The planes' abstract and timing views, as the plane flow writes them. For
# a trial before they exist, TOP_LAYOUT_PLANE_DIR=$(TOP_LAYOUT_DIR)/placeholder
# takes a stand-in of the planned size from flow/nif_top/placeholder.py.
TOP_LAYOUT_PLANE_DIR ?= build/nif_plane
TOP_LAYOUT_PLANE_FILES = $(addprefix $(TOP_LAYOUT_PLANE_DIR)/nif_plane,.lef _slow.lib _fast.lib)

TOP_LAYOUT_ENV = TOP_LAYOUT_DIR=$(TOP_LAYOUT_DIR) TOP_LAYOUT_NETLIST=$(TOP_LAYOUT_NETLIST) TOP_LAYOUT_SDC=$(TOP_LAYOUT_SDC) \
    TOP_LAYOUT_FUNC_SDC=$(TOP_LAYOUT_FUNC_SDC) \
    TOP_LAYOUT_PLANE_LEF=$(TOP_LAYOUT_PLANE_DIR)/nif_plane.lef \
    TOP_LAYOUT_PLANE_LIB_SLOW=$(TOP_LAYOUT_PLANE_DIR)/nif_plane_slow.lib \
    TOP_LAYOUT_PLANE_LIB_FAST=$(TOP_LAYOUT_PLANE_DIR)/nif_plane_fast.lib
TOP_LAYOUT_SCRIPTS = $(LAYOUT_TOOL_HOOKS) flow/nif_top/settings.tcl flow/common/flow.tcl flow/common/checks.tcl \
    flow/common/scan.tcl flow/common/ties.tcl flow/common/spares.tcl flow/common/top_planes.tcl flow/common/top_scan.tcl flow/common/top_checks.tcl

# Run one stage in the layout tool and keep its log
define top_stage
	@mkdir -p $(TOP_LAYOUT_DIR)/logs
	@echo "top: $(1), log in $(TOP_LAYOUT_DIR)/logs/$(1).log"
	@$(TOP_LAYOUT_ENV) $(PNR) -threads $(TOP_LAYOUT_THREADS) -exit flow/nif_top/$(1).tcl \
	    > $(TOP_LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@grep -h '^strip:\|^plane \|^pins:\|^scan:\|^taps:\|^planes:\|^center:\|^clamps:\|^routing:\|clock pin at\|setup at\|hold at\|utilization' \
	    $(TOP_LAYOUT_DIR)/logs/$(1).log || true
endef

$(addprefix $(TOP_LAYOUT_DIR)/placeholder/nif_plane,.lef _slow.lib _typ.lib _fast.lib) &: flow/nif_top/placeholder.py
	@echo "top: writing a stand-in for the planes"
	$(PYTHON) flow/nif_top/placeholder.py $(TOP_LAYOUT_DIR)/placeholder

# Inputs of each stage beyond its own script and the shared ones
TOP_LAYOUT_STAGES = floorplan pdn place cts grt drt final
top_inputs_floorplan = $(TOP_LAYOUT_NETLIST) $(TOP_LAYOUT_SDC) $(TOP_LAYOUT_FUNC_SDC) $(TOP_LAYOUT_PLANE_FILES)
top_inputs_pdn = $(TOP_LAYOUT_DIR)/floorplan.odb
top_inputs_place = $(TOP_LAYOUT_DIR)/pdn.odb
top_inputs_cts = $(TOP_LAYOUT_DIR)/place.odb
top_inputs_grt = $(TOP_LAYOUT_DIR)/cts.odb
top_inputs_drt = $(TOP_LAYOUT_DIR)/grt.odb
top_inputs_final = $(TOP_LAYOUT_DIR)/drt.odb

# A stage depends on a sum of its inputs' content, rewritten only when the
# content changes, so a new date alone redoes nothing
define top_content
$(TOP_LAYOUT_DIR)/sums/$(1).md5: $(2) top-inputs
	@mkdir -p $$(@D)
	@md5sum $$(filter-out top-inputs,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top: $(1) inputs changed"; fi

$(TOP_LAYOUT_DIR)/$(1).odb: $(TOP_LAYOUT_DIR)/sums/$(1).md5
	$$(call top_stage,$(1))
endef

top-inputs:

$(foreach stage,$(TOP_LAYOUT_STAGES),$(eval $(call top_content,$(stage),\
    $(top_inputs_$(stage)) flow/nif_top/$(stage).tcl $(TOP_LAYOUT_SCRIPTS))))

# GDS of the final layout, merged with the kit's cells and the planes
TOP_LAYOUT_GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_LAYOUT_PLANE_DIR)/final.gds
TOP_LAYOUT_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(TOP_LAYOUT_PLANE_DIR)/nif_plane.lef

$(TOP_LAYOUT_DIR)/final.gds: $(TOP_LAYOUT_DIR)/final.odb $(TOP_LAYOUT_PLANE_DIR)/final.gds flow/common/def2gds.py
	@echo "top: GDS, log in $(TOP_LAYOUT_DIR)/logs/gds.log"
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/common/def2gds.py -rd def=$(TOP_LAYOUT_DIR)/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(abspath $(TOP_LAYOUT_LEF_FILES))" \
	    -rd layouts="$(abspath $(TOP_LAYOUT_GDS_FILES))" > $(TOP_LAYOUT_DIR)/logs/gds.log 2>&1 || \
	    { tail -n 20 $(TOP_LAYOUT_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(TOP_LAYOUT_DIR)/logs/gds.log

$(TOP_LAYOUT_DIR)/place.png: $(TOP_LAYOUT_DIR)/place.odb flow/nif_top/picture.tcl
	@echo "top: picture of the placement"
	@QT_QPA_PLATFORM=offscreen $(TOP_LAYOUT_ENV) TOP_LAYOUT_PICTURE=place $(OPENROAD) -no_splash \
	    -exit flow/nif_top/picture.tcl > $(TOP_LAYOUT_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 30 $(TOP_LAYOUT_DIR)/logs/picture.log; exit 1; }
	@ls -l $@

top-floorplan: $(TOP_LAYOUT_DIR)/floorplan.odb
top-pdn: $(TOP_LAYOUT_DIR)/pdn.odb
top-place: $(TOP_LAYOUT_DIR)/place.odb
top-cts: $(TOP_LAYOUT_DIR)/cts.odb
top-grt: $(TOP_LAYOUT_DIR)/grt.odb
top-drt: $(TOP_LAYOUT_DIR)/drt.odb
top-final: $(TOP_LAYOUT_DIR)/final.odb
top-gds: $(TOP_LAYOUT_DIR)/final.gds
top-picture: $(TOP_LAYOUT_DIR)/place.png

.PHONY: top-inputs top-floorplan top-pdn top-place top-cts top-grt top-drt top-final top-gds top-picture

# Views of the block for chip integration: the abstract, and one timing
# view for each corner, each written in a session of its own
TOP_VIEWS = lef slow typ fast
top_view_file = $(if $(filter lef,$(1)),$(TOP_LAYOUT_DIR)/nif_top.lef,$(TOP_LAYOUT_DIR)/nif_top_$(1).lib)

define top_view
$(call top_view_file,$(1)): $(TOP_LAYOUT_DIR)/final.odb flow/nif_top/abstract.tcl $(TOP_LAYOUT_SCRIPTS)
	@echo "top: view $(1), log in $(TOP_LAYOUT_DIR)/logs/view_$(1).log"
	@$(TOP_LAYOUT_ENV) TOP_LAYOUT_PLANE_LIB_TYP=$(TOP_LAYOUT_PLANE_DIR)/nif_plane_typ.lib LAYOUT_VIEW=$(1) \
	    $(PNR) -threads $(TOP_LAYOUT_THREADS) -exit flow/nif_top/abstract.tcl \
	    > $(TOP_LAYOUT_DIR)/logs/view_$(1).log 2>&1 || { tail -n 30 $(TOP_LAYOUT_DIR)/logs/view_$(1).log; exit 1; }
endef

$(foreach view,$(TOP_VIEWS),$(eval $(call top_view,$(view))))

top-abstract: $(foreach view,$(TOP_VIEWS),$(call top_view_file,$(view)))

.PHONY: top-abstract
