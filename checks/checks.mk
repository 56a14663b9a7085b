# Static checks of the project

checks_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
OPENROAD ?= openroad
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELL ?= RM_IHPSG13_1P_256x64_c2_bm_bist

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 3
CHECK_PLANE_DIR ?= build/nif_plane
CHECK_TOP_DIR ?= build/nif_top
CHECK_SIGNOFF_DIR ?= build/signoff
CHECK_CASES = tests/cases
# no bytecode folders in the work tree
CHECK_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

# Timing views of each corner: checks/views.mk
CHECK_CELL_LIB = $(firstword $(CHECK_LIBS_slow))
CHECK_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(KIT_REF)/sg13g2_sram/lef/$(SRAM_CELL).lef $(CHECK_PLANE_DIR)/nif_plane.lef

# Modes of the top and their constraints, as the sign-off configuration lists them
CHECK_SIGNOFF_CONFIG = signoff/nif_top.toml
check_modes_of = $(shell $(PYTHON) -c 'import sys, tomllib; \
    print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(1))
check_mode_sdc = $(shell $(PYTHON) -c 'import sys, tomllib; \
    modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
    print(" ".join(modes[sys.argv[2]]))' $(CHECK_SIGNOFF_CONFIG) $(1))
CHECK_MODES ?= $(call check_modes_of,$(CHECK_SIGNOFF_CONFIG))
# Modes in which the plane clocks are stopped
CHECK_STOPPED_MODES ?= pl_off

# Run a check on a bad input: it must fail, and on every item that the
# case's .expected file lists.
define check_must_fail
	@mkdir -p $(CHECK_DIR)/bad
	@echo "checks: $(1) on a bad input, which must fail"
	@status=0; $(2) > $(CHECK_DIR)/bad/$(1).log 2>&1 || status=$$?; \
	    grep '^FAIL\|passed,' $(CHECK_DIR)/bad/$(1).log | cut -c1-200; \
	    if [ $$status -eq 0 ]; then echo "checks: $(1) passed a bad input"; exit 1; fi; \
	    for name in $$(cat $(CHECK_CASES)/static_$(1)_bad.expected); do \
	        grep -q "^FAIL $$name:" $(CHECK_DIR)/bad/$(1).log || { echo "checks: $(1) did not fail $$name"; exit 1; }; \
	    done; \
	    echo "checks: $(1) failed the bad input as expected"
endef

# The checks read the layouts as they are and never name them as
# prerequisites, since the layout flows' own rules would then rebuild them.
# A missing input fails the check instead.

# Top parasitics, extracted as the top's final stage does, and again
# whenever the final layout is newer
CHECK_TOP_SPEF = $(CHECK_DIR)/nif_top/final.spef

check-top-spef:
	@test -f $(CHECK_TOP_DIR)/final.odb || { echo "checks: $(CHECK_TOP_DIR)/final.odb is missing"; exit 1; }
	@mkdir -p $(dir $(CHECK_TOP_SPEF))
	@if [ ! -f $(CHECK_TOP_SPEF) ] || [ $(CHECK_TOP_DIR)/final.odb -nt $(CHECK_TOP_SPEF) ] || \
	    [ checks/extract_top.tcl -nt $(CHECK_TOP_SPEF) ]; then \
	    echo "checks: extracting the top's parasitics, log in $(dir $(CHECK_TOP_SPEF))extract.log"; \
	    CHECK_TOP_ODB=$(CHECK_TOP_DIR)/final.odb CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) $(PNR) -threads $(CHECK_THREADS) \
	        -no_splash -exit checks/extract_top.tcl > $(dir $(CHECK_TOP_SPEF))extract.log 2>&1 || \
	        { tail -n 20 $(dir $(CHECK_TOP_SPEF))extract.log; exit 1; }; \
	    grep '^extract:' $(dir $(CHECK_TOP_SPEF))extract.log; \
	fi

# Flat timing: one session for each mode and corner, one after another,
# so that no more than CHECK_THREADS threads run
CHECK_FLAT_INPUTS = check-top-spef checks/flat_design.tcl checks/flat_timing.tcl checks/flat_timing.py

# The specification's bounds on flat slack, and the plane's configuration
# that holds its port budgets
CHECK_FLAT_BOUNDS ?= --setup-bound 0.15 --hold-bound 0.05 --plane-config signoff/nif_plane.toml

# The plane's south links, and the setup uncertainty of clk in the limits,
# for the links' delays against the plane's port budgets
CHECK_SOUTH_PORTS ?= cmd_* xw_* xr_* ptr_* sts_* reg_*
CHECK_SETUP_UNCERTAINTY ?= 0.22

# Time one mode at one corner: mode, corner, output folder, constraint files
define check_flat_session
	@mkdir -p $(3) && rm -f $(3)/summary.tsv
	@echo "checks: flat timing of $(1) at $(2), log in $(3)/session.log"
	@CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SPEF_DIR=$(CHECK_DIR)/spef CHECK_OUT=$(3) CHECK_LIBS="$(CHECK_LIBS_$(2))" \
	    CHECK_PLANE_NETLIST=$(CHECK_PLANE_DIR)/final.v CHECK_PLANE_SPEF=$(CHECK_PLANE_DIR)/final.spef \
	    CHECK_TOP_NETLIST=$(CHECK_TOP_DIR)/final.v CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_SDC="$(4)" \
	    CHECK_SOUTH_PORTS="$(CHECK_SOUTH_PORTS)" CHECK_SETUP_UNCERTAINTY=$(CHECK_SETUP_UNCERTAINTY) \
	    $(PNR) -threads $(CHECK_THREADS) -no_splash -exit checks/flat_timing.tcl > $(3)/session.log 2>&1 \
	    || { tail -n 15 $(3)/session.log; echo "checks: flat timing of $(1) at $(2) did not finish"; }

endef

check-flat-timing: $(CHECK_FLAT_INPUTS)
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	    $(call check_flat_session,$(mode),$(corner),$(CHECK_DIR)/flat/$(mode)_$(corner),$(call check_mode_sdc,$(mode)))))
	@$(CHECK_PYTHON) checks/flat_timing.py --dir $(CHECK_DIR)/flat --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	    --stopped $(CHECK_STOPPED_MODES) $(CHECK_FLAT_BOUNDS) | tee $(CHECK_DIR)/flat/verdict.log; exit $${PIPESTATUS[0]}

CHECK_FLAT_BAD_DIR = $(CHECK_DIR)/bad/flat
CHECK_FLAT_BAD = $(CHECK_PYTHON) checks/flat_timing.py --dir $(CHECK_FLAT_BAD_DIR) --modes func --corners slow $(CHECK_FLAT_BOUNDS)

check-flat-timing-bad: $(CHECK_FLAT_INPUTS) $(CHECK_CASES)/static_flat_timing_bad.sdc $(CHECK_CASES)/static_flat_timing_bad.expected
	$(call check_flat_session,func,slow,$(CHECK_FLAT_BAD_DIR)/func_slow,\
	    $(call check_mode_sdc,func) $(CHECK_CASES)/static_flat_timing_bad.sdc)
	$(call check_must_fail,flat_timing,$(CHECK_FLAT_BAD))

# Clock skew: arrivals at every register and bank clock pin of both
# levels, one session for each corner of the functional mode
CHECK_SKEW_MODE ?= func
CHECK_SKEW_DIR = $(CHECK_DIR)/skew
CHECK_SKEW_INPUTS = check-top-spef checks/flat_design.tcl checks/clock_skew.tcl checks/clock_skew.py
# Limits of the spreads in ns: inside a plane, the specification's bound
CHECK_SKEW_PLANE_NS ?= 0.20
# The setup margin of clk, since hold cells can absorb skew but setup can only lose it
CHECK_SKEW_TOP_NS ?= 0.22
CHECK_SKEW_CROSSING_NS ?= 0.22
# Top pairs left out of the top's limit, with the reason that the check prints
CHECK_SKEW_EXCEPTION ?= u_clock_div.divider_q*/CLK
CHECK_SKEW_EXCEPTION_REASON ?= the divider is clocked early on purpose so that the forwarded clock at the axi_clk \
    port leaves with the AXI clock gate's edge, and its pairs are timed by the sign-off and flat timing checks

# Measure one corner: mode, corner, output folder, constraint files
define check_skew_session
	@mkdir -p $(3) && rm -f $(3)/*.tsv
	@echo "checks: clock arrivals of $(1) at $(2), log in $(3)/session.log"
	@CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SPEF_DIR=$(CHECK_DIR)/spef CHECK_OUT=$(3) CHECK_LIBS="$(CHECK_LIBS_$(2))" CHECK_BANK_CELL=$(SRAM_CELL) \
	    CHECK_PLANE_NETLIST=$(CHECK_PLANE_DIR)/final.v CHECK_PLANE_SPEF=$(CHECK_PLANE_DIR)/final.spef \
	    CHECK_TOP_NETLIST=$(CHECK_TOP_DIR)/final.v CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_SDC="$(4)" \
	    $(PNR) -threads $(CHECK_THREADS) -no_splash -exit checks/clock_skew.tcl > $(3)/session.log 2>&1 \
	    || { tail -n 15 $(3)/session.log; echo "checks: clock arrivals of $(1) at $(2) did not finish"; }

endef

check_skew = $(CHECK_PYTHON) checks/clock_skew.py --dir $(1) --mode $(CHECK_SKEW_MODE) --corners $(2) \
    --plane-limit $(CHECK_SKEW_PLANE_NS) --top-limit $(CHECK_SKEW_TOP_NS) --crossing-limit $(CHECK_SKEW_CROSSING_NS) \
    --plane-def $(CHECK_PLANE_DIR)/final.def \
    $(if $(CHECK_SKEW_EXCEPTION),--exception '$(CHECK_SKEW_EXCEPTION)' --exception-reason "$(CHECK_SKEW_EXCEPTION_REASON)") $(3)

check-clock-skew: $(CHECK_SKEW_INPUTS)
	$(foreach corner,$(CHECK_CORNERS),\
	    $(call check_skew_session,$(CHECK_SKEW_MODE),$(corner),$(CHECK_SKEW_DIR)/$(CHECK_SKEW_MODE)_$(corner),$(call check_mode_sdc,$(CHECK_SKEW_MODE))))
	@$(call check_skew,$(CHECK_SKEW_DIR),$(CHECK_CORNERS)) | tee $(CHECK_SKEW_DIR)/verdict.log; exit $${PIPESTATUS[0]}

CHECK_SKEW_BAD_DIR = $(CHECK_DIR)/bad/skew
# Hand-made arrivals with the divider's pairs, a pair over the limit beside
# them and an exception that matches no register
CHECK_SKEW_PAIRS_BAD_DIR = $(CHECK_DIR)/bad/skew_pairs
CHECK_SKEW_STALE = --exception 'u_axi_div.divider_q*/CLK' --exception-reason 'a register that the design no longer holds'

check-clock-skew-bad: $(CHECK_SKEW_INPUTS) $(CHECK_CASES)/static_clock_skew_bad.sdc $(CHECK_CASES)/static_clock_skew_bad.expected \
    $(CHECK_CASES)/static_clock_skew_pairs_bad.py $(CHECK_CASES)/static_clock_skew_pairs_bad.expected
	$(call check_skew_session,$(CHECK_SKEW_MODE),slow,$(CHECK_SKEW_BAD_DIR)/$(CHECK_SKEW_MODE)_slow,\
	    $(call check_mode_sdc,$(CHECK_SKEW_MODE)) $(CHECK_CASES)/static_clock_skew_bad.sdc)
	$(call check_must_fail,clock_skew,$(call check_skew,$(CHECK_SKEW_BAD_DIR),slow))
	@rm -rf $(CHECK_SKEW_PAIRS_BAD_DIR)
	@$(CHECK_PYTHON) $(CHECK_CASES)/static_clock_skew_pairs_bad.py $(CHECK_SKEW_PAIRS_BAD_DIR)
	$(call check_must_fail,clock_skew_pairs,$(call check_skew,$(CHECK_SKEW_PAIRS_BAD_DIR),slow,$(CHECK_SKEW_STALE)))
	@grep '^EXCEPTION' $(CHECK_DIR)/bad/clock_skew_pairs.log || { echo "checks: clock_skew_pairs left out no pair"; exit 1; }

# Clamps of the plane outputs in the top netlist
CHECK_CLAMPS = $(CHECK_PYTHON) checks/clamps.py --plane-lef $(CHECK_PLANE_DIR)/nif_plane.lef --liberty $(CHECK_CELL_LIB)

check-clamps: checks/clamps.py checks/netlist.py
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_CLAMPS) --netlist $(CHECK_TOP_DIR)/final.v | tee $(CHECK_DIR)/clamps.log; exit $${PIPESTATUS[0]}

check-clamps-bad: checks/clamps.py checks/netlist.py \
    $(CHECK_CASES)/static_clamps_bad.py $(CHECK_CASES)/static_clamps_bad.expected
	@mkdir -p $(CHECK_DIR)/bad
	@$(CHECK_PYTHON) $(CHECK_CASES)/static_clamps_bad.py --netlist $(CHECK_TOP_DIR)/final.v \
	    --plane-lef $(CHECK_PLANE_DIR)/nif_plane.lef --liberty $(CHECK_CELL_LIB) --out $(CHECK_DIR)/bad/clamps_bad.v
	$(call check_must_fail,clamps,$(CHECK_CLAMPS) --netlist $(CHECK_DIR)/bad/clamps_bad.v)

# Isolation strategies of the UPF against the netlist
CHECK_UPF_READER = $(OPENROAD) -no_init -no_splash -exit
CHECK_TOP_DESIGN ?= designs/nif_top.json
check_upf = $(CHECK_PYTHON) checks/upf_clamps.py --upf $(1) --reader "$(CHECK_UPF_READER)" --records $(2) \
    --netlist $(CHECK_TOP_DIR)/final.v --design $(CHECK_TOP_DESIGN) \
    --plane-lef $(CHECK_PLANE_DIR)/nif_plane.lef --liberty $(CHECK_CELL_LIB)
CHECK_UPF_INPUTS = upf/nif_plane.upf checks/upf_clamps.py checks/upf_records.tcl checks/netlist.py

check-upf: upf/nif_top.upf $(CHECK_UPF_INPUTS)
	@mkdir -p $(CHECK_DIR)
	@$(call check_upf,upf/nif_top.upf,$(CHECK_DIR)/upf.jsonl) | tee $(CHECK_DIR)/upf.log; exit $${PIPESTATUS[0]}

check-upf-bad: $(CHECK_CASES)/static_upf_bad.upf $(CHECK_CASES)/static_upf_bad.expected $(CHECK_UPF_INPUTS)
	$(call check_must_fail,upf,$(call check_upf,$(CHECK_CASES)/static_upf_bad.upf,$(CHECK_DIR)/bad/upf.jsonl))

# IR drop of both levels together, from their sign-off reports
CHECK_PLANE_REPORT ?= $(CHECK_SIGNOFF_DIR)/nif_plane/report.json
CHECK_TOP_REPORT ?= $(CHECK_SIGNOFF_DIR)/nif_top/report.json
check_ir = $(CHECK_PYTHON) checks/ir_total.py --plane $(1) --top $(2)

check-ir: checks/ir_total.py
	@mkdir -p $(CHECK_DIR)
	@$(call check_ir,$(CHECK_PLANE_REPORT),$(CHECK_TOP_REPORT)) \
	    | tee $(CHECK_DIR)/ir.log; exit $${PIPESTATUS[0]}

check-ir-bad: checks/ir_total.py $(CHECK_CASES)/static_ir_bad.expected
	@echo "checks: ir total on the passing reports of $(CHECK_CASES)"
	@$(call check_ir,$(CHECK_CASES)/static_ir_pass_plane.json,$(CHECK_CASES)/static_ir_pass_top.json) \
	    | grep '^PASS\|^FAIL\|passed,'; exit $${PIPESTATUS[0]}
	$(call check_must_fail,ir,$(call check_ir,$(CHECK_CASES)/static_ir_bad_plane.json,$(CHECK_CASES)/static_ir_bad_top.json))

# Floorplan measures of the plane and the strip
check_floorplan = $(CHECK_PYTHON) checks/floorplan.py --plane-def $(1) --top-def $(2) --lef $(CHECK_LEFS)

check-floorplan: checks/floorplan.py
	@mkdir -p $(CHECK_DIR)
	@$(call check_floorplan,$(CHECK_PLANE_DIR)/final.def,$(CHECK_TOP_DIR)/final.def) \
	    | tee $(CHECK_DIR)/floorplan.log; exit $${PIPESTATUS[0]}

check-floorplan-bad: checks/floorplan.py $(CHECK_CASES)/static_floorplan_bad_plane.def \
    $(CHECK_CASES)/static_floorplan_bad_top.def $(CHECK_CASES)/static_floorplan_bad.expected
	$(call check_must_fail,floorplan,$(call check_floorplan,$(CHECK_CASES)/static_floorplan_bad_plane.def,\
	    $(CHECK_CASES)/static_floorplan_bad_top.def))

# TopMetal2 space beside wide lines (the kit's rule TM2.bR) in the top's
# GDS, with the planes merged; the plane draws no TopMetal2. The kit's
# deck, run by its own runner with the recommended rules on, reports no
# marker of this rule on the bad case below, which breaks it, so this check
# stands in.
CHECK_KIT_RULE_TABLE = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
check_wide_space = $(CHECK_PYTHON) checks/wide_space.py check --kit-rules $(CHECK_KIT_RULE_TABLE) --out-dir $(1) \
    $(foreach level,$(2),--gds $(word 1,$(subst :, ,$(level))) --top $(word 2,$(subst :, ,$(level))) \
    --name $(word 3,$(subst :, ,$(level))))

check-wide-space: checks/wide_space.py checks/verdict.py
	@mkdir -p $(CHECK_DIR)/wide_space
	@$(call check_wide_space,$(CHECK_DIR)/wide_space,$(CHECK_TOP_DIR)/final.gds:nif_top:nif_top) \
	    | tee $(CHECK_DIR)/wide_space.log; exit $${PIPESTATUS[0]}

check-wide-space-bad: checks/wide_space.py checks/verdict.py $(CHECK_CASES)/static_wide_space_bad.expected
	@mkdir -p $(CHECK_DIR)/bad
	@$(CHECK_PYTHON) checks/wide_space.py bad --out $(CHECK_DIR)/bad/wide_space_bad.gds
	$(call check_must_fail,wide_space,$(call check_wide_space,$(CHECK_DIR)/bad/wide_space,\
	    $(CHECK_DIR)/bad/wide_space_bad.gds:wide_space_bad:bad))
	@test "$$(grep -c '^[0-9]' $(CHECK_DIR)/bad/wide_space/bad.txt)" = 1 || \
	    { echo "checks: wide_space did not find the one marker of the bad case"; exit 1; }

# Every check, going on past a failure, then the bad inputs
CHECK_TARGETS = check-flat-timing check-clock-skew check-clamps check-upf check-ir check-floorplan check-wide-space

checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; echo "checks: every check passed"

checks-bad: $(addsuffix -bad,$(CHECK_TARGETS))
	@echo "checks: every check failed its bad input"

$(CHECK_TARGETS) $(addsuffix -bad,$(CHECK_TARGETS)): SHELL := /bin/bash

.PHONY: check-top-spef checks checks-bad $(CHECK_TARGETS) $(addsuffix -bad,$(CHECK_TARGETS))

# Strict antenna check of the top's merged GDS, which sees the nets that
# cross a plane's edge. It takes over half an hour, so it stays out of the
# checks target, and the deck runs again only when the GDS or the deck is
# newer than its report.
CHECK_ANTENNA_DIR = $(CHECK_DIR)/antenna_strict
CHECK_ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
CHECK_ANTENNA_LYRDB = $(CHECK_ANTENNA_DIR)/nif_top.lyrdb
CHECK_ANTENNA_TIMEOUT ?= 5400
# Highest metal ratio that may stand, against the rule's 200
CHECK_ANTENNA_LIMIT ?= 220
CHECK_ANTENNA_BAD = $(CHECK_CASES)/static_antenna_strict_bad
# The deck reports metal ratios from this floor, so that the highest on a
# plane pin is seen even below the rule
CHECK_ANTENNA_KIT_RULES = $(dir $(CHECK_ANTENNA_KIT_DECK))sg13g2_tech_default.json
CHECK_ANTENNA_FLOOR ?= 100

# Judge a report: lyrdb, top DEF, plane DEF, plane LEF, output folder
check_antenna = $(CHECK_PYTHON) checks/antenna_strict.py report --lyrdb $(1) --top-def $(2) --plane-def $(3) \
    --lef $(filter-out $(CHECK_PLANE_DIR)/nif_plane.lef,$(CHECK_LEFS)) $(4) --limit $(CHECK_ANTENNA_LIMIT) --out-dir $(5) \
    --kit-rules $(CHECK_ANTENNA_KIT_RULES)

check-antenna-strict: checks/antenna_strict.py checks/verdict.py
	@test -f $(CHECK_TOP_DIR)/final.gds || { echo "checks: $(CHECK_TOP_DIR)/final.gds is missing"; exit 1; }
	@mkdir -p $(CHECK_ANTENNA_DIR)
	@$(CHECK_PYTHON) checks/antenna_strict.py deck --kit-deck $(CHECK_ANTENNA_KIT_DECK) --out $(CHECK_ANTENNA_DIR)/strict.drc
	@$(CHECK_PYTHON) checks/antenna_strict.py rules --kit-rules $(CHECK_ANTENNA_KIT_RULES) --floor $(CHECK_ANTENNA_FLOOR) \
	    --out $(CHECK_ANTENNA_DIR)/rules.json
	@if [ ! -f $(CHECK_ANTENNA_LYRDB) ] || [ $(CHECK_TOP_DIR)/final.gds -nt $(CHECK_ANTENNA_LYRDB) ] || \
	    [ $(CHECK_ANTENNA_DIR)/strict.drc -nt $(CHECK_ANTENNA_LYRDB) ] || [ $(CHECK_ANTENNA_DIR)/rules.json -nt $(CHECK_ANTENNA_LYRDB) ]; then \
	    rm -f $(CHECK_ANTENNA_LYRDB) $(CHECK_ANTENNA_LYRDB).part $(CHECK_ANTENNA_DIR)/run.txt; \
	    echo "checks: strict antenna deck on $(CHECK_TOP_DIR)/final.gds, log in $(CHECK_ANTENNA_DIR)/klayout.log"; \
	    start=$$(date +%s); status=0; \
	    timeout $(CHECK_ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(CHECK_ANTENNA_DIR)/strict.drc -rd input=$(CHECK_TOP_DIR)/final.gds \
	        -rd topcell=nif_top -rd report=$(abspath $(CHECK_ANTENNA_LYRDB).part) -rd threads=$(CHECK_THREADS) \
	        -rd drc_json_default=$(abspath $(CHECK_ANTENNA_DIR)/rules.json) \
	        > $(CHECK_ANTENNA_DIR)/klayout.log 2>&1 || status=$$?; \
	    echo "status=$$status seconds=$$(( $$(date +%s) - start )) ended=$$(date -u +%Y-%m-%dT%H:%M:%SZ)" \
	        > $(CHECK_ANTENNA_DIR)/run.txt; \
	    if [ $$status -ne 0 ]; then \
	        tail -n 15 $(CHECK_ANTENNA_DIR)/klayout.log; echo "checks: klayout ended with status $$status"; exit 1; \
	    fi; \
	    mv $(CHECK_ANTENNA_LYRDB).part $(CHECK_ANTENNA_LYRDB); \
	else \
	    echo "checks: $(CHECK_ANTENNA_LYRDB) is newer than the GDS and the deck, so the deck is not run again"; \
	fi
	@$(call check_antenna,$(CHECK_ANTENNA_LYRDB),$(CHECK_TOP_DIR)/final.def,$(CHECK_PLANE_DIR)/final.def,\
	    $(CHECK_PLANE_DIR)/nif_plane.lef,$(CHECK_ANTENNA_DIR)) --run-file $(CHECK_ANTENNA_DIR)/run.txt \
	    --gds $(CHECK_TOP_DIR)/final.gds | tee $(CHECK_ANTENNA_DIR)/verdict.log; exit $${PIPESTATUS[0]}

check-antenna-strict-bad: checks/antenna_strict.py checks/verdict.py $(CHECK_ANTENNA_BAD).lyrdb \
    $(CHECK_ANTENNA_BAD).top.def $(CHECK_ANTENNA_BAD).plane.def $(CHECK_ANTENNA_BAD).lef $(CHECK_ANTENNA_BAD).expected
	$(call check_must_fail,antenna_strict,$(call check_antenna,$(CHECK_ANTENNA_BAD).lyrdb,$(CHECK_ANTENNA_BAD).top.def,\
	    $(CHECK_ANTENNA_BAD).plane.def,$(CHECK_ANTENNA_BAD).lef,$(CHECK_DIR)/bad/antenna_strict))

check-antenna-strict check-antenna-strict-bad: SHELL := /bin/bash

.PHONY: check-antenna-strict check-antenna-strict-bad

# DRC markers of a run that read the planes flat, which must all lie on the
# kit's SRAM banks, a black box at every level's own sign-off
CHECK_KIT_LYRDB ?= build/signoff_extra/nif_top/drc/back.lyrdb
check_kit_markers = $(CHECK_PYTHON) checks/kit_markers.py --lyrdb $(1) --top-def $(CHECK_TOP_DIR)/final.def \
    --plane-def $(CHECK_PLANE_DIR)/final.def --lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM_CELL).lef \
    $(CHECK_PLANE_DIR)/nif_plane.lef --kit-macro $(SRAM_CELL)

check-kit-markers: checks/kit_markers.py checks/verdict.py
	@test -f $(CHECK_KIT_LYRDB) || { echo "checks: $(CHECK_KIT_LYRDB) is missing"; exit 1; }
	@$(call check_kit_markers,$(CHECK_KIT_LYRDB))

check-kit-markers-bad: checks/kit_markers.py checks/verdict.py $(CHECK_CASES)/static_kit_markers_bad.lyrdb \
    $(CHECK_CASES)/static_kit_markers_bad.expected
	$(call check_must_fail,kit_markers,$(call check_kit_markers,$(CHECK_CASES)/static_kit_markers_bad.lyrdb))

.PHONY: check-kit-markers check-kit-markers-bad

# Area markers of the top's DRC run that keeps the planes as black boxes
# (make signoff-drc-extra), which must lie on a plane's metal and meet the
# rule where the plane's shapes are merged in the top's GDS
CHECK_FRAGMENT_RUN ?= build/signoff_extra/nif_top
CHECK_METAL_LAYERS = Metal1=8/0 Metal2=10/0 Metal3=30/0 Metal4=50/0 Metal5=67/0 TopMetal1=126/0 TopMetal2=134/0
check_plane_fragments = $(CHECK_PYTHON) checks/plane_fragments.py --report $(1)/report.json --drc-dir $(1)/drc \
    --gds $(2) --top-def $(CHECK_TOP_DIR)/final.def --lef $(CHECK_PLANE_DIR)/nif_plane.lef --layer $(CHECK_METAL_LAYERS)

check-plane-fragments: checks/plane_fragments.py checks/kit_markers.py checks/verdict.py
	@test -f $(CHECK_FRAGMENT_RUN)/report.json || { echo "checks: $(CHECK_FRAGMENT_RUN)/report.json is missing"; exit 1; }
	@$(call check_plane_fragments,$(CHECK_FRAGMENT_RUN),$(CHECK_TOP_DIR)/final.gds)

check-plane-fragments-bad: checks/plane_fragments.py checks/kit_markers.py checks/verdict.py \
    $(CHECK_CASES)/static_plane_fragments_bad.py $(CHECK_CASES)/static_plane_fragments_bad.lyrdb \
    $(CHECK_CASES)/static_plane_fragments_bad.json $(CHECK_CASES)/static_plane_fragments_bad.expected
	@rm -rf $(CHECK_DIR)/bad/plane_fragments
	@$(CHECK_PYTHON) $(CHECK_CASES)/static_plane_fragments_bad.py $(CHECK_DIR)/bad/plane_fragments
	$(call check_must_fail,plane_fragments,$(call check_plane_fragments,$(CHECK_DIR)/bad/plane_fragments,\
	    $(CHECK_DIR)/bad/plane_fragments/merged.gds))

.PHONY: check-plane-fragments check-plane-fragments-bad

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(checks_default_goal)

# Paths by class, with both levels linked flat before the top is routed:
# the plane's database of CLASS_PLANE_STAGE and the top's of
# CLASS_TOP_STAGE, each with the parasitics that the layout estimates from
# its global routes (grt), or from its placement (place and cts); final
# reads the extracted SPEF instead.
# Setup at the slow corner and hold at the fast one, in the functional mode.
CLASS_DIR ?= $(CHECK_DIR)/classes
CLASS_PLANE_STAGE ?= grt
CLASS_TOP_STAGE ?= grt
CLASS_SETRC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
CLASS_PATH_LIMIT ?= 20000
# Paths are read up to this slack, so that each class shows its worst path
# even where it passes
CLASS_READ_LIMIT ?= 1.5
CLASS_SETUP_BOUND ?= 0.15
CLASS_HOLD_BOUND ?= 0.05
CLASS_PLANE_LIB_slow = $(CHECK_PLANE_DIR)/nif_plane_slow.lib
CLASS_PLANE_LIB_fast = $(CHECK_PLANE_DIR)/nif_plane_fast.lib

# Netlist and parasitics of one level: level, layout folder, stage,
# libraries, and the extracted parasitics that a final stage reads
define class_level
	@mkdir -p $(CLASS_DIR)
	@if [ "$(3)" = final ]; then cp $(2)/final.v $(CLASS_DIR)/$(1).v; cp $(5) $(CLASS_DIR)/$(1).spef; \
	else echo "classes: estimating $(1) at $(3)"; \
	    CHECK_ODB=$(2)/$(3).odb CHECK_ESTIMATE=$(if $(filter grt,$(3)),global_routing,placement) CHECK_LIBS="$(4)" CHECK_SETRC=$(CLASS_SETRC) \
	    CHECK_OUT_SPEF=$(CLASS_DIR)/$(1).spef CHECK_OUT_NETLIST=$(CLASS_DIR)/$(1).v \
	    $(PNR) -threads $(CHECK_THREADS) -no_splash -exit checks/estimate_level.tcl > $(CLASS_DIR)/$(1).log 2>&1 \
	    || { tail -n 15 $(CLASS_DIR)/$(1).log; exit 1; }; fi
endef

# One side at one corner: side, corner, folder
define class_session
	@mkdir -p $(3) && rm -f $(3)/paths.tsv $(3)/gates.tsv
	@echo "classes: $(1) paths at $(2), log in $(3)/session.log"
	@CHECK_MODE=func CHECK_CORNER=$(2) CHECK_SPEF_DIR=$(CHECK_DIR)/spef CHECK_OUT=$(3) CHECK_LIBS="$(CHECK_LIBS_$(2))" CHECK_SIDE=$(1) \
	    CHECK_ESTIMATED=$(if $(filter-out final,$(CLASS_PLANE_STAGE) $(CLASS_TOP_STAGE)),1,0) \
	    CHECK_SLACK_LIMIT=$(CLASS_READ_LIMIT) CHECK_PATH_LIMIT=$(CLASS_PATH_LIMIT) \
	    CHECK_PLANE_NETLIST=$(CLASS_DIR)/plane.v CHECK_PLANE_SPEF=$(CLASS_DIR)/plane.spef \
	    CHECK_TOP_NETLIST=$(CLASS_DIR)/top.v CHECK_TOP_SPEF=$(CLASS_DIR)/top.spef \
	    CHECK_SDC="$(call check_mode_sdc,func)" \
	    $(PNR) -threads $(CHECK_THREADS) -no_splash -exit checks/path_classes.tcl > $(3)/session.log 2>&1 \
	    || { tail -n 15 $(3)/session.log; exit 1; }
	@grep -q '^classes: done' $(3)/session.log || { echo "classes: the session did not finish"; exit 1; }

endef

path-classes: checks/path_classes.tcl checks/path_classes.py checks/estimate_level.tcl checks/flat_design.tcl \
    $(if $(filter final,$(CLASS_TOP_STAGE)),check-top-spef)
	$(call class_level,plane,$(CHECK_PLANE_DIR),$(CLASS_PLANE_STAGE),$(CHECK_LIBS_slow),$(CHECK_PLANE_DIR)/final.spef)
	$(call class_level,top,$(CHECK_TOP_DIR),$(CLASS_TOP_STAGE),$(CHECK_LIBS_slow) $(CLASS_PLANE_LIB_slow),$(CHECK_TOP_SPEF))
	$(call class_session,max,slow,$(CLASS_DIR)/setup)
	$(call class_session,min,fast,$(CLASS_DIR)/hold)
	@$(CHECK_PYTHON) checks/path_classes.py $(CLASS_DIR)/setup/paths.tsv --bound $(CLASS_SETUP_BOUND) \
	    --title "setup, slow corner" | tee $(CLASS_DIR)/setup.txt
	@$(CHECK_PYTHON) checks/path_classes.py $(CLASS_DIR)/hold/paths.tsv --bound $(CLASS_HOLD_BOUND) \
	    --title "hold, fast corner" | tee $(CLASS_DIR)/hold.txt

.PHONY: path-classes
