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
    TOP_LAYOUT_PLANE_LIB_FAST=$(TOP_LAYOUT_PLANE_DIR)/nif_plane_fast.lib \
    TOP_LAYOUT_PLANE_INSERTION=$(TOP_LAYOUT_PLANE_DIR)/skew_insertion.txt SKEW_THREADS=$(TOP_LAYOUT_THREADS)
TOP_LAYOUT_SCRIPTS = $(LAYOUT_TOOL_HOOKS) flow/nif_top/settings.tcl flow/common/flow.tcl flow/common/checks.tcl \
    flow/common/scan.tcl flow/common/ties.tcl flow/common/spares.tcl flow/common/top_planes.tcl flow/common/top_scan.tcl flow/common/top_checks.tcl

# Run one stage in the layout tool and keep its log
define top_stage
	@mkdir -p $(TOP_LAYOUT_DIR)/logs
	@echo "top: $(1), log in $(TOP_LAYOUT_DIR)/logs/$(1).log"
	@$(TOP_LAYOUT_ENV) $(PNR) -threads $(TOP_LAYOUT_THREADS) -exit flow/nif_top/$(1).tcl \
	    > $(TOP_LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@grep -h '^pass \|^eco:\|^strip:\|^plane \|^pins:\|^scan:\|^taps:\|^planes:\|^center:\|^clamps:\|^routing:\|clock pin at\|setup at\|hold at\|utilization' \
	    $(TOP_LAYOUT_DIR)/logs/$(1).log || true
endef

$(addprefix $(TOP_LAYOUT_DIR)/placeholder/nif_plane,.lef _slow.lib _typ.lib _fast.lib) &: flow/nif_top/placeholder.py
	@echo "top: writing a stand-in for the planes"
	$(PYTHON) flow/nif_top/placeholder.py $(TOP_LAYOUT_DIR)/placeholder

# Inputs of each stage beyond its own script and the shared ones
TOP_LAYOUT_STAGES = floorplan pdn place cts grt drt skew eco final
top_inputs_floorplan = $(TOP_LAYOUT_NETLIST) $(TOP_LAYOUT_SDC) $(TOP_LAYOUT_FUNC_SDC) $(TOP_LAYOUT_PLANE_FILES)
top_inputs_pdn = $(TOP_LAYOUT_DIR)/floorplan.odb
top_inputs_place = $(TOP_LAYOUT_DIR)/pdn.odb
top_inputs_cts = $(TOP_LAYOUT_DIR)/place.odb
top_inputs_grt = $(TOP_LAYOUT_DIR)/cts.odb
top_inputs_drt = $(TOP_LAYOUT_DIR)/grt.odb
top_inputs_skew = $(TOP_LAYOUT_DIR)/drt.odb $(TOP_LAYOUT_PLANE_DIR)/skew_insertion.txt flow/nif_top/skew_pass.tcl flow/common/skew_trim.tcl
top_inputs_eco = $(TOP_LAYOUT_DIR)/skew.odb $(TOP_ECO_OFF_SDC) $(TOP_ECO_LISTS) $(TOP_ECO_DIR)/links.tsv
top_inputs_final = $(TOP_LAYOUT_DIR)/eco.odb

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

# Hold ECO on the routed layout. The routed layout's netlist and parasitics
# are timed flat with the planes' final netlist and parasitics, one session
# for each mode of the top at the fast corner, and the ECO stage delays the
# loads that these sessions list.
TOP_ECO_DIR = $(TOP_LAYOUT_DIR)/eco
# The target leaves 0.04 ns over the flat bound of 0.05 ns: after the ECO's
# routing, flat timing read a shift-mode output up to 0.03 ns below the
# routed layout's list.
TOP_ECO_HOLD_TARGET ?= 0.09
TOP_ECO_LISTS = $(foreach mode,func shift pl_off,$(TOP_ECO_DIR)/hold_$(mode).tsv)
TOP_ECO_PLANE_FILES = $(TOP_LAYOUT_PLANE_DIR)/final.v $(TOP_LAYOUT_PLANE_DIR)/final.spef
TOP_LAYOUT_ENV += ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) ECO_HOLD_LISTS="$(TOP_ECO_LISTS)" ECO_OFF_SDC="$(TOP_ECO_OFF_SDC)" \
    ECO_LINK_LIST=$(TOP_ECO_DIR)/links.tsv
# The plane's south links and their budget, as the flat timing check reads them
TOP_ECO_LINK_GUARD ?= 0.05
# The flat setup margin that the ECO sizes top paths to, and the slew at a
# plane pin over which it sizes up the pin's driver: the planes' views
# limit their inputs to 0.63 ns
TOP_ECO_SETUP_TARGET ?= 0.15
TOP_ECO_PLANE_PIN_SLEW ?= 0.60
# The constraints that the mode with VDD_PL off adds to the functional
# mode's, for the setup rows of that mode
TOP_ECO_OFF_SDC ?= $(filter-out $(call check_mode_sdc,func),$(call check_mode_sdc,pl_off))
top_eco_budgets = $(shell $(PYTHON) checks/port_budgets.py signoff/nif_plane.toml --tcl | tr '\n' ' ')

$(TOP_ECO_DIR)/drt.v $(TOP_ECO_DIR)/drt.spef &: $(TOP_LAYOUT_DIR)/skew.odb flow/nif_top/eco_extract.tcl $(TOP_LAYOUT_SCRIPTS)
	$(call top_stage,eco_extract)

$(TOP_ECO_DIR)/hold_%.tsv: $(TOP_ECO_DIR)/drt.v $(TOP_ECO_DIR)/drt.spef $(TOP_ECO_PLANE_FILES) \
    flow/nif_top/eco_flat.tcl checks/flat_design.tcl signoff/nif_top.toml $(CHECK_LIBS_fast) flow/nif_top/top.mk
	@echo "top: flat hold paths of $* at the fast corner, log in $(TOP_ECO_DIR)/flat_$*.log"
	@CHECK_LIBS="$(CHECK_LIBS_fast)" CHECK_CORNER=fast CHECK_SPEF_DIR=$(TOP_ECO_DIR)/spef \
	    CHECK_PLANE_NETLIST=$(TOP_LAYOUT_PLANE_DIR)/final.v \
	    CHECK_PLANE_SPEF=$(TOP_LAYOUT_PLANE_DIR)/final.spef CHECK_TOP_NETLIST=$(TOP_ECO_DIR)/drt.v \
	    CHECK_TOP_SPEF=$(TOP_ECO_DIR)/drt.spef CHECK_SDC="$(call check_mode_sdc,$*)" ECO_MODE=$* \
	    ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) ECO_OUT=$@ \
	    $(PNR) -threads $(TOP_LAYOUT_THREADS) -no_splash -exit flow/nif_top/eco_flat.tcl \
	    > $(TOP_ECO_DIR)/flat_$*.log 2>&1 || { tail -n 20 $(TOP_ECO_DIR)/flat_$*.log; exit 1; }
	@grep '^eco:.*hold paths' $(TOP_ECO_DIR)/flat_$*.log

$(TOP_ECO_DIR)/links.tsv: $(TOP_ECO_DIR)/drt.v $(TOP_ECO_DIR)/drt.spef $(TOP_ECO_PLANE_FILES) \
    flow/nif_top/eco_links.tcl checks/flat_design.tcl checks/port_budgets.py signoff/nif_top.toml signoff/nif_plane.toml \
    $(TOP_ECO_OFF_SDC) \
    $(CHECK_LIBS_slow)
	@echo "top: flat south links at the slow corner, log in $(TOP_ECO_DIR)/links.log"
	@CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_CORNER=slow CHECK_SPEF_DIR=$(TOP_ECO_DIR)/spef \
	    CHECK_PLANE_NETLIST=$(TOP_LAYOUT_PLANE_DIR)/final.v \
	    CHECK_PLANE_SPEF=$(TOP_LAYOUT_PLANE_DIR)/final.spef CHECK_TOP_NETLIST=$(TOP_ECO_DIR)/drt.v \
	    CHECK_TOP_SPEF=$(TOP_ECO_DIR)/drt.spef CHECK_SDC="$(call check_mode_sdc,func)" \
	    ECO_LINK_BUDGETS="$(top_eco_budgets)" ECO_LINK_GUARD=$(TOP_ECO_LINK_GUARD) \
	    ECO_SOUTH_PORTS="$(CHECK_SOUTH_PORTS)" ECO_SETUP_UNCERTAINTY=$(CHECK_SETUP_UNCERTAINTY) ECO_OUT=$@ \
	    ECO_SETUP_TARGET=$(TOP_ECO_SETUP_TARGET) ECO_PLANE_PIN_SLEW=$(TOP_ECO_PLANE_PIN_SLEW) \
	    ECO_OFF_SDC="$(TOP_ECO_OFF_SDC)" \
	    $(PNR) -threads $(TOP_LAYOUT_THREADS) -no_splash -exit flow/nif_top/eco_links.tcl \
	    > $(TOP_ECO_DIR)/links.log 2>&1 || { tail -n 20 $(TOP_ECO_DIR)/links.log; exit 1; }
	@grep '^eco:.*south links' $(TOP_ECO_DIR)/links.log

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
top-skew: $(TOP_LAYOUT_DIR)/skew.odb
top-eco: $(TOP_LAYOUT_DIR)/eco.odb
top-final: $(TOP_LAYOUT_DIR)/final.odb
top-gds: $(TOP_LAYOUT_DIR)/final.gds
top-picture: $(TOP_LAYOUT_DIR)/place.png

.PHONY: top-inputs top-floorplan top-pdn top-place top-cts top-grt top-drt top-skew top-eco top-final top-gds top-picture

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
