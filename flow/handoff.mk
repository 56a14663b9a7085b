# Hand-off views of both levels

handoff_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SDC_HELPERS ?= /opt/signoff

HANDOFF_DIR ?= build/handoff
HANDOFF_PLANE_DIR ?= $(PLANE_LAYOUT_DIR)
HANDOFF_TOP_DIR ?= $(TOP_LAYOUT_DIR)
HANDOFF_PLANE_SYNTH ?= $(PLANE_SYNTH_DIR)/synth.v
HANDOFF_TOP_SYNTH ?= $(TOP_SYNTH_DIR)/synth.v
# the sign-off command's drop analysis of each level, run for the hand-off
HANDOFF_SIGNOFF_DIR ?= $(HANDOFF_DIR)/work/signoff
# each level's sign-off configuration, and the name of its run, which is
# the run's folder under HANDOFF_SIGNOFF_DIR
HANDOFF_PLANE_CONFIG ?= signoff/nif_plane.toml
HANDOFF_TOP_CONFIG ?= signoff/nif_top.toml
HANDOFF_PLANE_RUN ?= nif_plane
HANDOFF_TOP_RUN ?= nif_top
SIGNOFF ?= signoff
# threads of the extraction; the timing sessions take one each
HANDOFF_THREADS ?= 4
# a name for the layout runs, such as P-03/T-06, quoted in the manifests
HANDOFF_RUN ?=
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LEVELS = nif_plane nif_top
HANDOFF_CORNERS = slow typ fast
HANDOFF_DESCRIBE := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
HANDOFF_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_BANK_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Sign-off times slow with max RC, fast with min RC and typical with the
# nominal extraction, and scales the capacitance of one extraction by these
# factors (the C_UNIT of its SPEF files).
handoff_rc_slow = max
handoff_rc_typ = typ
handoff_rc_fast = min
handoff_cap_max = 1.12
handoff_cap_typ = 1
handoff_cap_min = 0.88

# Each level: its layout folder, the settings of its scripts and its modes
handoff_layout_nif_plane = $(HANDOFF_PLANE_DIR)
handoff_layout_nif_top = $(HANDOFF_TOP_DIR)
handoff_synth_nif_plane = $(HANDOFF_PLANE_SYNTH)
handoff_synth_nif_top = $(HANDOFF_TOP_SYNTH)
handoff_config_nif_plane = $(HANDOFF_PLANE_CONFIG)
handoff_config_nif_top = $(HANDOFF_TOP_CONFIG)
handoff_run_nif_plane = $(HANDOFF_PLANE_RUN)
handoff_run_nif_top = $(HANDOFF_TOP_RUN)
handoff_env_nif_plane = HANDOFF_LEVEL=nif_plane LAYOUT_DIR=$(HANDOFF_PLANE_DIR) PLATFORM_DIR=$(PLATFORM_DIR)
handoff_env_nif_top = HANDOFF_LEVEL=nif_top TOP_LAYOUT_DIR=$(HANDOFF_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
    TOP_LAYOUT_PLANE_LEF=$(HANDOFF_PLANE_DIR)/nif_plane.lef \
    TOP_LAYOUT_PLANE_LIB_SLOW=$(HANDOFF_PLANE_DIR)/nif_plane_slow.lib \
    TOP_LAYOUT_PLANE_LIB_TYP=$(HANDOFF_PLANE_DIR)/nif_plane_typ.lib \
    TOP_LAYOUT_PLANE_LIB_FAST=$(HANDOFF_PLANE_DIR)/nif_plane_fast.lib
handoff_scripts_nif_plane = flow/nif_plane/settings.tcl flow/common/flow.tcl
handoff_scripts_nif_top = flow/nif_top/settings.tcl flow/common/flow.tcl $(HANDOFF_PLANE_DIR)/nif_plane.lef \
    $(addprefix $(HANDOFF_PLANE_DIR)/nif_plane_,slow.lib typ.lib fast.lib)
handoff_modes_of = $(shell $(PYTHON) -c 'import sys, tomllib; \
    print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(handoff_config_$(1)))
handoff_mode_sdc = $(shell $(PYTHON) -c 'import sys, tomllib; \
    modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
    print(" ".join(modes[sys.argv[2]]))' $(handoff_config_$(1)) $(2))
handoff_modes_nif_plane := $(call handoff_modes_of,nif_plane)
handoff_modes_nif_top := $(call handoff_modes_of,nif_top)

handoff_out = $(HANDOFF_DIR)/$(1)
handoff_sum = $(HANDOFF_WORK)/sums/$(1).md5
handoff_log = $(HANDOFF_WORK)/logs/$(1).log

# A step depends on a sum of its inputs' content, rewritten only when the
# content changes, as in the layout flows
define handoff_content
$(call handoff_sum,$(1)): $(2) handoff-inputs
	@mkdir -p $$(@D)
	@md5sum $$(filter-out handoff-inputs,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: $(1) inputs changed"; fi
endef

# Run a session and keep its log: level, script, settings, options, log name.
# The sessions use OpenROAD, as sign-off does, so that the extraction and
# the clock arrivals are those that sign-off measured.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs
	@$(handoff_env_$(1)) HANDOFF_DESCRIBE=$(HANDOFF_DESCRIBE) $(3) $(OPENROAD) -no_splash -exit $(4) $(2) \
	    > $(call handoff_log,$(5)) 2>&1 || { tail -n 20 $(call handoff_log,$(5)); exit 1; }
endef

handoff-inputs:

# Note the commit that made a view, for the manifest: level, files in the
# level's folder
define handoff_stamp
	@for file in $(2); do mkdir -p $$(dirname $(HANDOFF_WORK)/stamps/$(1)/$$file) && \
	    echo "$(HANDOFF_DESCRIBE)" > $(HANDOFF_WORK)/stamps/$(1)/$$file; done
endef

# Copies of the views that the layout flows write: level, file in the
# hand-off folder, source
define handoff_copy
$(call handoff_out,$(1))/$(2): $(3)
	@mkdir -p $$(@D)
	@cp $$< $$@.new && mv $$@.new $$@
	$$(call handoff_stamp,$(1),$(2))
	@echo "handoff: $(1) $(2) from $$<"

handoff_views_$(1) += $(call handoff_out,$(1))/$(2)
handoff_copied_$(1) += $(2)=$(3)
endef

define handoff_copies
$(eval $(call handoff_copy,$(1),$(1).gds,$(handoff_layout_$(1))/final.gds))
$(eval $(call handoff_copy,$(1),$(1).lef,$(handoff_layout_$(1))/$(1).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(1),$(1)_$(corner).lib,$(handoff_layout_$(1))/$(1)_$(corner).lib)))
$(eval $(call handoff_copy,$(1),$(1).v,$(handoff_layout_$(1))/final.v))
$(eval $(call handoff_copy,$(1),$(1)_synth.v,$(handoff_synth_$(1))))
$(eval $(call handoff_copy,$(1),upf/$(1).upf,upf/$(1).upf))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))
# the top's intent loads the plane's from upf/
$(eval $(call handoff_copy,nif_top,upf/nif_plane.upf,upf/nif_plane.upf))

# Parasitics: one extraction, written out for each RC corner
define handoff_parasitics
$(eval $(call handoff_content,$(1)_spef,$(handoff_layout_$(1))/final.def flow/common/handoff_spef.tcl $(handoff_scripts_$(1))))

$(HANDOFF_WORK)/$(1)/nominal.spef: $(call handoff_sum,$(1)_spef)
	@mkdir -p $$(@D)
	@echo "handoff: $(1) parasitics, log in $(call handoff_log,$(1)_spef)"
	$$(call handoff_session,$(1),flow/common/handoff_spef.tcl,HANDOFF_SPEF=$$@,-threads $(HANDOFF_THREADS),$(1)_spef)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_rc_corner,$(1),$(handoff_rc_$(corner)))))
endef

define handoff_rc_corner
$(call handoff_out,$(1))/$(1)_rc$(2).spef: $(HANDOFF_WORK)/$(1)/nominal.spef
	@mkdir -p $$(@D)
	@sed '/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $(handoff_cap_$(2)) PF/' $$< > $$@.new
	@grep -q '^\*C_UNIT $(handoff_cap_$(2)) PF$$$$' $$@.new || { echo "handoff: $$< has no C_UNIT of 1 PF"; exit 1; }
	@mv $$@.new $$@
	$$(call handoff_stamp,$(1),$(1)_rc$(2).spef)
	@echo "handoff: $(1) $(2) RC parasitics, capacitance times $(handoff_cap_$(2))"

handoff_views_$(1) += $(call handoff_out,$(1))/$(1)_rc$(2).spef
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_parasitics,$(level))))

# Constraints for each mode and corner, written from the routed layout with
# the sign-off helpers, then timed again without them
handoff_spef = $(call handoff_out,$(1))/$(1)_rc$(handoff_rc_$(2)).spef
handoff_sdc = $(call handoff_out,$(1))/$(1)_$(2)_$(3).sdc
handoff_slacks = $(HANDOFF_WORK)/$(1)/slacks/$(2)_$(3).$(4).tsv

define handoff_constraints
$(eval $(call handoff_content,$(1)_sdc_$(2)_$(3),$(handoff_layout_$(1))/final.def $(call handoff_spef,$(1),$(3)) \
    $(call handoff_mode_sdc,$(1),$(2)) flow/common/handoff_sdc.tcl flow/common/handoff_design.tcl $(handoff_scripts_$(1))))

$(call handoff_sdc,$(1),$(2),$(3)): $(call handoff_sum,$(1)_sdc_$(2)_$(3))
	@echo "handoff: $(1) constraints of $(2) at $(3)"
	$$(call handoff_session,$(1),flow/common/handoff_sdc.tcl,HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	    HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) HANDOFF_SDC="$(call handoff_mode_sdc,$(1),$(2))" \
	    HANDOFF_OUT=$$@ HANDOFF_HELPERS=$(SDC_HELPERS)/sdc.tcl,-threads 1,$(1)_sdc_$(2)_$(3))
	$$(call handoff_stamp,$(1),$(1)_$(2)_$(3).sdc)
	@grep '^sdc: $(2) $(3) at' $(call handoff_log,$(1)_sdc_$(2)_$(3))

$(eval $(call handoff_content,$(1)_slacks_$(2)_$(3),$(handoff_layout_$(1))/final.def $(call handoff_spef,$(1),$(3)) \
    $(call handoff_mode_sdc,$(1),$(2)) $(call handoff_sdc,$(1),$(2),$(3)) checks/handoff_sdc.tcl \
    flow/common/handoff_design.tcl $(handoff_scripts_$(1))))

$(call handoff_slacks,$(1),$(2),$(3),signoff) $(call handoff_slacks,$(1),$(2),$(3),handoff) &: \
    $(call handoff_sum,$(1)_slacks_$(2)_$(3))
	@mkdir -p $$(@D)
	@echo "handoff: $(1) port slacks of $(2) at $(3) with the sign-off and the hand-off constraints"
	$$(call handoff_session,$(1),checks/handoff_sdc.tcl,CHECK_CORNER=$(3) CHECK_SPEF=$(call handoff_spef,$(1),$(3)) \
	    CHECK_SDC="$(call handoff_mode_sdc,$(1),$(2))" CHECK_HELPERS=$(SDC_HELPERS)/sdc.tcl \
	    CHECK_OUT=$(call handoff_slacks,$(1),$(2),$(3),signoff),-threads 1,$(1)_slacks_$(2)_$(3)_signoff)
	$$(call handoff_session,$(1),checks/handoff_sdc.tcl,CHECK_CORNER=$(3) CHECK_SPEF=$(call handoff_spef,$(1),$(3)) \
	    CHECK_SDC=$(call handoff_sdc,$(1),$(2),$(3)) \
	    CHECK_OUT=$(call handoff_slacks,$(1),$(2),$(3),handoff),-threads 1,$(1)_slacks_$(2)_$(3)_handoff)

handoff_views_$(1) += $(call handoff_sdc,$(1),$(2),$(3))
handoff_slack_files_$(1) += $(call handoff_slacks,$(1),$(2),$(3),signoff) $(call handoff_slacks,$(1),$(2),$(3),handoff)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(handoff_modes_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# Port slacks of both sets of constraints compared, within 1 ps
define handoff_sdc_check
$(HANDOFF_WORK)/$(1)/sdc_check.log: $(handoff_slack_files_$(1)) checks/handoff_sdc.py checks/verdict.py
	@$(HANDOFF_PYTHON) checks/handoff_sdc.py --dir $(HANDOFF_WORK)/$(1)/slacks --modes $(handoff_modes_$(1)) \
	    --corners $(HANDOFF_CORNERS) > $$@.new; status=$$$$?; grep -v '^sdc:' $$@.new; \
	    if [ $$$$status -ne 0 ]; then echo "handoff: the $(1) hand-off constraints time its ports otherwise"; exit 1; fi
	@mv $$@.new $$@

handoff-sdc-check: $(HANDOFF_WORK)/$(1)/sdc_check.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_check,$(level))))

# The check on a hand-off file with one clock arrival changed, which it must
# fail on the ports that the case's .expected file lists
HANDOFF_BAD_CASE = tests/cases/handoff_sdc_bad
HANDOFF_BAD_DIR = $(HANDOFF_WORK)/bad

handoff-sdc-bad: SHELL := /bin/bash
handoff-sdc-bad: $(call handoff_sdc,nif_plane,func,slow) $(call handoff_slacks,nif_plane,func,slow,signoff) \
    $(HANDOFF_BAD_CASE).py $(HANDOFF_BAD_CASE).expected checks/handoff_sdc.tcl checks/handoff_sdc.py
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/slacks
	@echo "checks: hand-off constraints on $(HANDOFF_BAD_CASE).py, which the check must fail"
	@$(HANDOFF_PYTHON) $(HANDOFF_BAD_CASE).py $(call handoff_sdc,nif_plane,func,slow) $(HANDOFF_BAD_DIR)/bad.sdc
	@cp $(call handoff_slacks,nif_plane,func,slow,signoff) $(HANDOFF_BAD_DIR)/slacks/func_slow.signoff.tsv
	$(call handoff_session,nif_plane,checks/handoff_sdc.tcl,CHECK_CORNER=slow CHECK_SPEF=$(call handoff_spef,nif_plane,slow) \
	    CHECK_SDC=$(HANDOFF_BAD_DIR)/bad.sdc CHECK_OUT=$(HANDOFF_BAD_DIR)/slacks/func_slow.handoff.tsv,-threads 1,bad_slacks)
	@status=0; $(HANDOFF_PYTHON) checks/handoff_sdc.py --dir $(HANDOFF_BAD_DIR)/slacks --modes func --corners slow \
	    > $(HANDOFF_BAD_DIR)/check.log 2>&1 || status=$$?; \
	    grep -c '^FAIL' $(HANDOFF_BAD_DIR)/check.log | sed 's/^/checks: failed items: /'; tail -n 2 $(HANDOFF_BAD_DIR)/check.log; \
	    if [ $$status -eq 0 ]; then echo "checks: the hand-off check passed a changed clock arrival"; exit 1; fi; \
	    for name in $$(cat $(HANDOFF_BAD_CASE).expected); do \
	        grep -qF "FAIL $$name:" $(HANDOFF_BAD_DIR)/check.log || { echo "checks: $$name was not caught"; exit 1; }; \
	    done; \
	    echo "checks: the hand-off check failed the changed clock arrival as expected"

# Scan chains traced through the routed netlists, the top's through the planes
$(eval $(call handoff_content,nif_plane_scan,$(HANDOFF_PLANE_DIR)/final.v flow/common/handoff_scan.py checks/netlist.py))
$(eval $(call handoff_content,nif_top_scan,$(HANDOFF_TOP_DIR)/final.v $(HANDOFF_PLANE_DIR)/nif_plane.lef \
    $(call handoff_out,nif_plane)/nif_plane_scan_chains.txt flow/common/handoff_scan.py checks/netlist.py))

$(call handoff_out,nif_plane)/nif_plane_scan_chains.txt: $(call handoff_sum,nif_plane_scan)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@$(HANDOFF_PYTHON) flow/common/handoff_scan.py --netlist $(HANDOFF_PLANE_DIR)/final.v --top nif_plane \
	    --lef $(HANDOFF_BANK_LEF) --liberty $(HANDOFF_CELL_LIB) --describe $(HANDOFF_DESCRIBE) --out $@ \
	    > $(call handoff_log,nif_plane_scan) 2>&1 || { tail -n 20 $(call handoff_log,nif_plane_scan); exit 1; }
	$(call handoff_stamp,nif_plane,nif_plane_scan_chains.txt)
	@tail -n 1 $(call handoff_log,nif_plane_scan)

$(call handoff_out,nif_top)/nif_top_scan_chains.txt: $(call handoff_sum,nif_top_scan)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@$(HANDOFF_PYTHON) flow/common/handoff_scan.py --netlist $(HANDOFF_TOP_DIR)/final.v --top nif_top \
	    --lef $(HANDOFF_PLANE_DIR)/nif_plane.lef --liberty $(HANDOFF_CELL_LIB) \
	    --partition nif_plane $(call handoff_out,nif_plane)/nif_plane_scan_chains.txt \
	    --describe $(HANDOFF_DESCRIBE) --out $@ \
	    > $(call handoff_log,nif_top_scan) 2>&1 || { tail -n 20 $(call handoff_log,nif_top_scan); exit 1; }
	$(call handoff_stamp,nif_top,nif_top_scan_chains.txt)
	@tail -n 1 $(call handoff_log,nif_top_scan)

handoff_views_nif_plane += $(call handoff_out,nif_plane)/nif_plane_scan_chains.txt
handoff_views_nif_top += $(call handoff_out,nif_top)/nif_top_scan_chains.txt

# IR drop at 1.25 times the workload's power, from the IR runs of each
# level's sign-off; the top's adds the plane's drop to its own
HANDOFF_IR_PLANE = $(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_PLANE_RUN)/ir
HANDOFF_IR_TOP = $(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_TOP_RUN)/ir
handoff_ir_files = $(foreach net,$(2),$(1)/$(net).log $(1)/$(net).voltage.csv)
HANDOFF_IR_INPUTS_nif_plane = $(call handoff_ir_files,$(HANDOFF_IR_PLANE),VDD VSS) $(HANDOFF_PLANE_DIR)/final.def
HANDOFF_IR_INPUTS_nif_top = $(HANDOFF_IR_INPUTS_nif_plane) $(call handoff_ir_files,$(HANDOFF_IR_TOP),VDD_AON VDD_PL VSS) \
    $(HANDOFF_TOP_DIR)/final.def
# Run each level's drop analysis in a folder of its own, again whenever its
# layout is rebuilt
handoff_ir_layout_nif_plane = $(HANDOFF_PLANE_DIR)/final.odb
handoff_ir_layout_nif_top = $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_PLANE_DIR)/final.odb

define handoff_ir_run
$(call handoff_ir_files,$(HANDOFF_SIGNOFF_DIR)/$(handoff_run_$(1))/ir,$(2)) &: $(handoff_ir_layout_$(1)) $(handoff_config_$(1))
	@mkdir -p $(HANDOFF_SIGNOFF_DIR)
	@echo "handoff: drop analysis of $(1), log in $(HANDOFF_SIGNOFF_DIR)/$(handoff_run_$(1)).log"
	@$(SIGNOFF) run $(handoff_config_$(1)) --only ir --out $(HANDOFF_SIGNOFF_DIR)/$(handoff_run_$(1)) > $(HANDOFF_SIGNOFF_DIR)/$(handoff_run_$(1)).log 2>&1; \
	    status=$$$$?; grep -i "ir\b\|SIGNOFF" $(HANDOFF_SIGNOFF_DIR)/$(handoff_run_$(1)).log | tail -n 5; exit $$$$status
endef

$(eval $(call handoff_ir_run,nif_plane,VDD VSS))
$(eval $(call handoff_ir_run,nif_top,VDD_AON VDD_PL VSS))

handoff_ir_level_nif_plane = plane
handoff_ir_level_nif_top = top
handoff_ir_nets_nif_plane = VDD_PL VSS
handoff_ir_nets_nif_top = VDD_AON VDD_PL VSS

define handoff_ir
$(call handoff_out,$(1))/ir/ir_drop.txt: $(HANDOFF_IR_INPUTS_$(1)) flow/common/handoff_ir.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@$(HANDOFF_PYTHON) flow/common/handoff_ir.py --level $(handoff_ir_level_$(1)) --plane-ir $(HANDOFF_IR_PLANE) \
	    --plane-def $(HANDOFF_PLANE_DIR)/final.def --top-ir $(HANDOFF_IR_TOP) --top-def $(HANDOFF_TOP_DIR)/final.def \
	    --describe $(HANDOFF_DESCRIBE) --out $$(@D) > $(call handoff_log,$(1)_ir) 2>&1 || \
	    { tail -n 20 $(call handoff_log,$(1)_ir); exit 1; }
	$$(call handoff_stamp,$(1),ir/ir_drop.txt $(foreach net,$(handoff_ir_nets_$(1)),ir/ir_$(net).png))
	@cat $(call handoff_log,$(1)_ir)

handoff_views_$(1) += $(call handoff_out,$(1))/ir/ir_drop.txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_ir,$(level))))

# Manifest of each level, once every view stands and the constraints passed
define handoff_manifest
$(call handoff_out,$(1))/manifest.rst: $(handoff_views_$(1)) $(HANDOFF_WORK)/$(1)/sdc_check.log flow/common/handoff_manifest.py
	@$(HANDOFF_PYTHON) flow/common/handoff_manifest.py --level $(1) --dir $(call handoff_out,$(1)) \
	    --describe $(HANDOFF_DESCRIBE) --run "$(HANDOFF_RUN)" --layout $(handoff_layout_$(1)) \
	    --stamps $(HANDOFF_WORK)/stamps/$(1) --sdc-check $(HANDOFF_WORK)/$(1)/sdc_check.log \
	    $(addprefix --copied ,$(handoff_copied_$(1)))
	@echo "handoff: $(1) views and their manifest in $(call handoff_out,$(1))"

handoff-views: $(call handoff_out,$(1))/manifest.rst
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

# Commit-ready excerpts of the IR reports and their pictures
HANDOFF_RECORD_DIR ?= runs/handoff

handoff-record: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_out,$(level))/ir/ir_drop.txt)
	@mkdir -p $(HANDOFF_RECORD_DIR)
	@for level in $(HANDOFF_LEVELS); do \
	    cp $(HANDOFF_DIR)/$$level/ir/ir_drop.txt $(HANDOFF_RECORD_DIR)/$${level}_ir_drop.txt; \
	    for picture in $(HANDOFF_DIR)/$$level/ir/*.png; do \
	        cp $$picture $(HANDOFF_RECORD_DIR)/$${level}_$$(basename $$picture); \
	    done; \
	done; ls $(HANDOFF_RECORD_DIR)

.PHONY: handoff-inputs handoff-views handoff-sdc-check handoff-sdc-bad handoff-record

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(handoff_default_goal)
