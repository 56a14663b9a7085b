# Top of an ECO

ECO_TOP_DIR = $(ECO_DIR)/nif_top

# The routed top of the release, kept as it is
ECO_TOP_BASE_DIR ?= $(TOP_LAYOUT_DIR)
ECO_TOP_BASE_PLANE_LEF ?= $(TOP_LAYOUT_PLANE_DIR)/nif_plane.lef
ECO_TOP_KEPT = final.odb final.def final.v final.spef nif_top.lef reports/scan_chains.rpt reports/power_taps.toml
ECO_TOP_CORNERS = slow typ fast

eco_top_sum = $(ECO_TOP_DIR)/sums/$(1).md5
eco_top_log = $(ECO_TOP_DIR)/logs/$(1).log

ECO_TOP_ENV = TOP_LAYOUT_DIR=$(ECO_TOP_DIR) TOP_LAYOUT_NETLIST=$(TOP_LAYOUT_NETLIST) TOP_LAYOUT_SDC=$(TOP_LAYOUT_SDC) \
    TOP_LAYOUT_FUNC_SDC=$(TOP_LAYOUT_FUNC_SDC) \
    TOP_LAYOUT_PLANE_LEF=$(ECO_PLANE_DIR)/nif_plane.lef \
    TOP_LAYOUT_PLANE_LIB_SLOW=$(ECO_PLANE_DIR)/nif_plane_slow.lib \
    TOP_LAYOUT_PLANE_LIB_TYP=$(ECO_PLANE_DIR)/nif_plane_typ.lib \
    TOP_LAYOUT_PLANE_LIB_FAST=$(ECO_PLANE_DIR)/nif_plane_fast.lib

# A step depends on a sum of its inputs' content, rewritten only when the
# content changes, as in the layout flows
define eco_top_content
$(call eco_top_sum,$(1)): $(2) eco-top-inputs
	@mkdir -p $$(@D)
	@md5sum $$(filter-out eco-top-inputs,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: top $(1) inputs changed"; fi
endef

eco-top-inputs:

# Layout of the release

# Sum the files of T-07 in the recipe instead of naming them as
# prerequisites, since the top flow's own rules would then rebuild them.
# The targets that build a release make T-07 first.
$(call eco_top_sum,kept): eco-top-inputs
	@mkdir -p $(@D)
	@for file in $(ECO_TOP_KEPT); do \
	    test -f $(ECO_TOP_BASE_DIR)/$$file || { echo "eco: $(ECO_TOP_BASE_DIR)/$$file is missing, make top-gds first"; exit 1; }; \
	done
	@md5sum $(addprefix $(ECO_TOP_BASE_DIR)/,$(ECO_TOP_KEPT)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: top kept inputs changed"; fi

$(addprefix $(ECO_TOP_DIR)/,$(ECO_TOP_KEPT)) &: $(call eco_top_sum,kept)
	@for file in $(ECO_TOP_KEPT); do \
	    mkdir -p $(ECO_TOP_DIR)/$$(dirname $$file) && cp $(ECO_TOP_BASE_DIR)/$$file $(ECO_TOP_DIR)/$$file.new && \
	    mv $(ECO_TOP_DIR)/$$file.new $(ECO_TOP_DIR)/$$file || exit 1; \
	done
	@sed 's|  $(ECO_TOP_BASE_DIR)/|  $(ECO_TOP_DIR)/|' $< | md5sum --quiet -c - || { echo "eco: a copy differs from $(ECO_TOP_BASE_DIR)"; exit 1; }
	@echo "eco: $(words $(ECO_TOP_KEPT)) files of $(ECO_TOP_BASE_DIR) copied unchanged into $(ECO_TOP_DIR)"

# Plane abstract against the one that T-07 was routed to

# The top's routes reach the plane's pins only where pins and outline stay
# as they were, so any other change stops here. Antenna figures can change
# with the plane's new loads, and check-antenna-strict reads them in the GDS.
$(eval $(call eco_top_content,abstract,$(ECO_PLANE_DIR)/nif_plane.lef))

$(ECO_TOP_DIR)/reports/plane_abstract.txt: SHELL := /bin/bash
$(ECO_TOP_DIR)/reports/plane_abstract.txt: $(call eco_top_sum,abstract)
	@mkdir -p $(@D)
	@diff <(grep -v '^#\|^ *ANTENNA' $(ECO_TOP_BASE_PLANE_LEF)) <(grep -v '^#\|^ *ANTENNA' $(ECO_PLANE_DIR)/nif_plane.lef) \
	    > $@.diff || { head -n 20 $@.diff; echo "eco: the plane's pins or outline moved, so the top must be routed again"; exit 1; }
	@changed=$$(diff <(grep -v '^#' $(ECO_TOP_BASE_PLANE_LEF)) <(grep -v '^#' $(ECO_PLANE_DIR)/nif_plane.lef) | grep -c '^>'); \
	    echo "eco: plane pins and outline as in $(ECO_TOP_BASE_PLANE_LEF), $$changed antenna lines changed" | tee $@
	@rm -f $@.diff

# Merged GDS with the changed plane
ECO_TOP_GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ECO_PLANE_DIR)/final.gds
ECO_TOP_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(ECO_PLANE_DIR)/nif_plane.lef

$(eval $(call eco_top_content,gds,$(ECO_TOP_DIR)/final.def $(ECO_TOP_GDS_FILES) $(ECO_TOP_LEF_FILES) \
    $(PLATFORM_DIR)/sg13g2.lyt flow/common/def2gds.py))

$(ECO_TOP_DIR)/final.gds: $(call eco_top_sum,gds) | $(ECO_TOP_DIR)/reports/plane_abstract.txt
	@mkdir -p $(ECO_TOP_DIR)/logs
	@echo "eco: top GDS with the changed plane, log in $(call eco_top_log,gds)"
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/common/def2gds.py -rd def=$(ECO_TOP_DIR)/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(abspath $(ECO_TOP_LEF_FILES))" \
	    -rd layouts="$(abspath $(ECO_TOP_GDS_FILES))" > $(call eco_top_log,gds) 2>&1 || \
	    { tail -n 20 $(call eco_top_log,gds); exit 1; }
	@grep '^gds:' $(call eco_top_log,gds)

# Timing views

# Only the Liberty views are written again, each with the plane's view of
# its corner. The abstract comes from the top's database alone, so it is
# among the kept files.
$(foreach corner,$(ECO_TOP_CORNERS),$(eval $(call eco_top_content,view_$(corner),$(ECO_TOP_DIR)/final.odb \
    $(ECO_PLANE_DIR)/nif_plane_$(corner).lib $(TOP_LAYOUT_SDC) $(TOP_LAYOUT_FUNC_SDC) flow/nif_top/abstract.tcl \
    $(TOP_LAYOUT_SCRIPTS))))

define eco_top_view
$(ECO_TOP_DIR)/nif_top_$(1).lib: $(call eco_top_sum,view_$(1)) | $(ECO_TOP_DIR)/reports/plane_abstract.txt
	@mkdir -p $(ECO_TOP_DIR)/logs
	@echo "eco: top view $(1) with the changed plane, log in $(call eco_top_log,view_$(1))"
	@rm -f $$@
	@$(ECO_TOP_ENV) LAYOUT_VIEW=$(1) $(PNR) -threads $(TOP_LAYOUT_THREADS) -exit flow/nif_top/abstract.tcl \
	    > $(call eco_top_log,view_$(1)) 2>&1 || { tail -n 30 $(call eco_top_log,view_$(1)); exit 1; }
endef

$(foreach corner,$(ECO_TOP_CORNERS),$(eval $(call eco_top_view,$(corner))))

ECO_TOP_FILES = $(addprefix $(ECO_TOP_DIR)/,$(ECO_TOP_KEPT) final.gds $(foreach corner,$(ECO_TOP_CORNERS),nif_top_$(corner).lib))

eco-top: $(ECO_TOP_FILES)
	@echo "eco: top of $(ECO) in $(ECO_TOP_DIR), T-07 with the GDS and timing views of the changed plane"

# Checks, netlist simulations and hand-off views of the ECO

# Each reads the ECO's layouts, design files and sign-off runs, and
# writes into a folder of its own beside the release's.
ECO_SIGNOFF_DIR ?= build/signoff
# as the ECO's sign-off configurations name their runs
ECO_PLANE_RUN ?= nif_plane-$(ECO)
ECO_TOP_RUN ?= nif_top-$(ECO)

ECO_NETSIM_SETTINGS = NETSIM_DIR=build/netsim/$(ECO) NETSIM_PLANE_LAYOUT=$(ECO_PLANE_DIR) \
    NETSIM_TOP_LAYOUT=$(ECO_TOP_DIR) NETSIM_PLANE_DESIGN=$(ECO_DIR)/designs/nif_plane.json \
    NETSIM_BENCH_DIR=$(ECO_SRC)/tb
ECO_CHECK_SETTINGS = CHECK_DIR=build/checks/$(ECO) CHECK_PLANE_DIR=$(ECO_PLANE_DIR) CHECK_TOP_DIR=$(ECO_TOP_DIR) \
    CHECK_SIGNOFF_CONFIG=signoff/nif_top_$(ECO).toml CHECK_TOP_DESIGN=$(ECO_DIR)/designs/nif_top.json \
    CHECK_PLANE_REPORT=$(ECO_SIGNOFF_DIR)/$(ECO_PLANE_RUN)/report.json \
    CHECK_TOP_REPORT=$(ECO_SIGNOFF_DIR)/$(ECO_TOP_RUN)/report.json
ECO_HANDOFF_SETTINGS = HANDOFF_DIR=build/handoff/$(ECO) HANDOFF_PLANE_DIR=$(ECO_PLANE_DIR) HANDOFF_TOP_DIR=$(ECO_TOP_DIR) \
    HANDOFF_PLANE_SYNTH=$(ECO_SYNTH_DIR)/synth.v HANDOFF_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
    HANDOFF_PLANE_CONFIG=signoff/nif_plane_$(ECO).toml HANDOFF_TOP_CONFIG=signoff/nif_top_$(ECO).toml \
    HANDOFF_PLANE_RUN=$(ECO_PLANE_RUN) HANDOFF_TOP_RUN=$(ECO_TOP_RUN)

eco-checks: eco-top
	@failed=""; \
	$(MAKE) --no-print-directory check-eco-top check-eco-top-bad || failed="$$failed top"; \
	$(MAKE) --no-print-directory netsim checks $(ECO_NETSIM_SETTINGS) $(ECO_CHECK_SETTINGS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_SETTINGS) || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "eco: failed:$$failed"; exit 1; fi; \
	echo "eco: the project's checks and the hand-off views of $(ECO) passed"

.PHONY: eco-top-inputs eco-top eco-checks

# The top's layout against T-07, file by file. The sign-off command judges
# the netlist from T-07's netlist, but refuses a start DEF that equals the
# final one, which is what a top kept as it was gives, so placement, base
# layers, pins and outline are judged here: each kept file must equal T-07's
# byte for byte. The second target must fail on a copy with one cell moved.
eco_top_compare = for file in $(ECO_TOP_KEPT); do \
	    if cmp -s $(ECO_TOP_BASE_DIR)/$$file $(1)/$$file; then echo "PASS $$file equals T-07's"; \
	    else echo "FAIL $$file differs from T-07's"; bad=1; fi; \
	done

check-eco-top: eco-top
	@bad=0; $(call eco_top_compare,$(ECO_TOP_DIR)); \
	    if [ $$bad -ne 0 ]; then echo "check: the top of $(ECO) is not T-07's layout"; exit 1; fi; \
	    echo "check: the top of $(ECO) keeps T-07's database, DEF, netlist, parasitics and views"

check-eco-top-bad: eco-top
	@rm -rf $(ECO_DIR)/bad/nif_top && mkdir -p $(ECO_DIR)/bad/nif_top/reports
	@for file in $(ECO_TOP_KEPT); do cp $(ECO_TOP_DIR)/$$file $(ECO_DIR)/bad/nif_top/$$file; done
	@awk '!moved && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( 480"); moved = 1 } { print }' \
	    $(ECO_TOP_DIR)/final.def > $(ECO_DIR)/bad/nif_top/final.def
	@bad=0; $(call eco_top_compare,$(ECO_DIR)/bad/nif_top) > $(ECO_DIR)/bad/nif_top/check.log; \
	    grep '^FAIL' $(ECO_DIR)/bad/nif_top/check.log; \
	    if [ $$bad -eq 0 ]; then echo "check: the moved cell was not caught"; exit 1; fi; \
	    echo "check: the top with one cell moved failed as expected"

.PHONY: check-eco-top check-eco-top-bad
