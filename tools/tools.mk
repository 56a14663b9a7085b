# Tools of the flow

tools_default_goal := $(.DEFAULT_GOAL)

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy sim
SIM_VERILATOR ?= poppy verilate
EQUIV ?= eqcheck
TOOL_THREADS ?= 4
# options of the layout tool beyond OpenROAD's, which the layout scripts read
export LAYOUT_TOOL_HOOKS := tools/layout_hooks.tcl
PYTHON ?= python3

# Kit views for synthesis and equivalence: the slow corner, standard cells
# ahead of the SRAM, since the first library sets the units
PDK_ROOT ?= /opt/pdk
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELL = RM_IHPSG13_1P_256x64_c2_bm_bist
SYNTH_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
SYNTH_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
             $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(KIT_REF)/sg13g2_sram/lef/$(SRAM_CELL).lef
SDC_HELPERS ?= /opt/signoff

# RTL of a level, as its design file lists it
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Content key of a stage: its command words and the text of its inputs. The
# key file is rewritten only when that changes, so a stage that depends on it
# is redone on a change of content, not on a new date alone.
define content_key
	@mkdir -p $(@D)
	@{ echo '$(1)'; $(SYNTH) --version; cat $(2); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "key: $@ changed"; fi
endef

# A target that is never made, so that every key is worked out afresh
tools-content-check:

# Every tool that the build and its checks call must be installed
tools-check:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)) \
	    signoff openroad klayout verilator; do \
	    command -v $$command >/dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done; echo "tools: every tool is installed"

# Synthesis of the plane; a trial sets PLANE_SYNTH_PARAMS and its own folder
PLANE_SYNTH_DIR ?= build/synth/nif_plane
PLANE_SYNTH_PARAMS ?=
PLANE_RTL = $(call design_files,nif_plane)
PLANE_SDC = constraints/nif_plane/func.sdc constraints/nif_plane/nif_plane.sdc
# Share of the period that synthesis builds for
SYNTH_AIM ?= 0.9
PLANE_SYNTH_WORDS = -top nif_plane -out $(PLANE_SYNTH_DIR) -threads $(TOOL_THREADS) -aim $(SYNTH_AIM) \
    $(addprefix -lib ,$(SYNTH_LIBS)) $(addprefix -lef ,$(SYNTH_LEFS)) \
    -sdc_dir $(SDC_HELPERS) $(addprefix -sdc ,$(PLANE_SDC)) \
    $(addprefix -param ,$(PLANE_SYNTH_PARAMS)) $(addprefix -rtl ,$(PLANE_RTL))

$(PLANE_SYNTH_DIR)/inputs.key: tools-content-check
	$(call content_key,$(PLANE_SYNTH_WORDS),tools/synth.tcl $(PLANE_RTL) $(PLANE_SDC) designs/nif_plane.json)

$(PLANE_SYNTH_DIR)/synth.v: $(PLANE_SYNTH_DIR)/inputs.key
	@echo "synth: nif_plane$(if $(PLANE_SYNTH_PARAMS), $(PLANE_SYNTH_PARAMS)) into $(@D), log in synth.log"
	@$(SYNTH) tools/synth.tcl $(PLANE_SYNTH_WORDS) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h '^synth:\|FLOW-04[012]' $(@D)/synth.log

synth-plane: $(PLANE_SYNTH_DIR)/synth.v

# Synthesis of the top, with the planes as black boxes read for their ports
TOP_SYNTH_DIR ?= build/synth/nif_top
TOP_RTL = $(call design_files,nif_top)
TOP_SDC = constraints/nif_top/func.sdc constraints/nif_top/nif_top.sdc
TOP_SYNTH_WORDS = -top nif_top -out $(TOP_SYNTH_DIR) -threads $(TOOL_THREADS) -aim $(SYNTH_AIM) \
    $(addprefix -lib ,$(SYNTH_LIBS)) $(addprefix -lef ,$(SYNTH_LEFS)) \
    -sdc_dir $(SDC_HELPERS) $(addprefix -sdc ,$(TOP_SDC)) \
    -blackbox nif_plane $(addprefix -rtl ,$(TOP_RTL))

$(TOP_SYNTH_DIR)/inputs.key: tools-content-check
	$(call content_key,$(TOP_SYNTH_WORDS),tools/synth.tcl $(TOP_RTL) $(TOP_SDC) designs/nif_top.json)

$(TOP_SYNTH_DIR)/synth.v: $(TOP_SYNTH_DIR)/inputs.key
	@echo "synth: nif_top into $(@D), log in synth.log"
	@$(SYNTH) tools/synth.tcl $(TOP_SYNTH_WORDS) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h '^synth:\|FLOW-04[012]' $(@D)/synth.log

synth-top: $(TOP_SYNTH_DIR)/synth.v

# Equivalence of a plane netlist with the RTL. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below. Scan outputs are taken off both designs
# and scan_en is held low, since the RTL has no chains.
EQUIV_NETLIST ?= $(PLANE_SYNTH_DIR)/synth.v
EQUIV_HINTS ?= $(PLANE_SYNTH_DIR)/stages
EQUIV_PLANE_DIR = $(realpath build)/synth/equiv/nif_plane

equiv-plane: $(EQUIV_NETLIST) tools/equiv.yaml.in tools/drop_ports.py
	@echo "equiv: $(EQUIV_NETLIST) against the nif_plane RTL in $(EQUIV_PLANE_DIR)"
	@rm -rf $(EQUIV_PLANE_DIR) && mkdir -p $(EQUIV_PLANE_DIR)/in
	$(SYNTH) ref --top nif_plane $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -G ,$(PLANE_SYNTH_PARAMS)) \
	    --remove-port scan_out --findings $(EQUIV_PLANE_DIR)/in/ref.findings -o $(EQUIV_PLANE_DIR)/in/ref.v $(PLANE_RTL)
	$(PYTHON) tools/drop_ports.py --top nif_plane scan_out < $(EQUIV_NETLIST) > $(EQUIV_PLANE_DIR)/in/net.v
	cp -r $(EQUIV_HINTS) $(EQUIV_PLANE_DIR)/in/stages
	sed -e 's|@TOP@|nif_plane|g' -e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	    -e 's|@CLOCKS@|clk|' -e 's|@CONSTANTS@|scan_en: 0|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    tools/equiv.yaml.in > $(EQUIV_PLANE_DIR)/job.yaml
	cd $(EQUIV_PLANE_DIR) && $(EQUIV) --config job.yaml
	@echo "equiv: nif_plane netlist proved equal to the RTL"

# Reference netlists of a metal-only ECO: the patched RTL synthesized as
# the release was, for the equivalence checks alone. No layout starts
# from them.
ECO_REF_PLANE_DIR = $(ECO_DIR)/synth/nif_plane_ref
ECO_REF_TOP_DIR = $(ECO_DIR)/synth/nif_top_ref
ECO_REF_PLANE_WORDS = -top nif_plane -out $(ECO_REF_PLANE_DIR) -threads $(TOOL_THREADS) \
    $(addprefix -lib ,$(SYNTH_LIBS)) $(addprefix -lef ,$(SYNTH_LEFS)) \
    -sdc_dir $(SDC_HELPERS) $(addprefix -sdc ,$(PLANE_SDC)) $(addprefix -rtl ,$(addprefix $(ECO_SRC)/,$(PLANE_RTL)))
ECO_REF_TOP_WORDS = -top nif_top -out $(ECO_REF_TOP_DIR) -threads $(TOOL_THREADS) \
    $(addprefix -lib ,$(SYNTH_LIBS)) $(addprefix -lef ,$(SYNTH_LEFS)) \
    -sdc_dir $(SDC_HELPERS) $(addprefix -sdc ,$(TOP_SDC)) \
    -blackbox nif_plane $(addprefix -rtl ,$(addprefix $(ECO_SRC)/,$(TOP_RTL)))

$(ECO_REF_PLANE_DIR)/synth.v: $(ECO_SRC)/applied tools/synth.tcl $(PLANE_SDC)
	@mkdir -p $(@D)
	@echo "synth: nif_plane with $(ECO) as the reference netlist, log in $(@D)/synth.log"
	@$(SYNTH) tools/synth.tcl $(ECO_REF_PLANE_WORDS) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h '^synth: [0-9]' $(@D)/synth.log

$(ECO_REF_TOP_DIR)/synth.v: $(ECO_SRC)/applied tools/synth.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	@echo "synth: nif_top with $(ECO) as the reference netlist, log in $(@D)/synth.log"
	@$(SYNTH) tools/synth.tcl $(ECO_REF_TOP_WORDS) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h '^synth: [0-9]' $(@D)/synth.log

eco-reference: $(ECO_REF_PLANE_DIR)/synth.v $(ECO_REF_TOP_DIR)/synth.v

# Equivalence of an edited netlist with its reference, before the layout
# is touched. The top reads the plane as a cell of its Liberty view.
ECO_EQUIV_PLANE = EQUIV="$(EQUIV)" $(PYTHON) tools/equiv_points.py --top nif_plane --lib $(SYNTH_LIBS) \
    --threads $(TOOL_THREADS) --constant scan_en=0 --ignore 'scan_out*'
ECO_EQUIV_TOP = EQUIV="$(EQUIV)" $(PYTHON) tools/equiv_points.py --top nif_top \
    --threads $(TOOL_THREADS) --constant scan_en=0 test_mode=0 --ignore 'scan_out*' --lib $(SYNTH_LIBS)

.PHONY: eco-reference

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(tools_default_goal)
