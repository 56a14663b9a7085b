# Measures of both levels

PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PLANE_LAYOUT_DIR ?= build/nif_plane
PLANE_SYNTH_DIR ?= build/synth/nif_plane
TOP_LAYOUT_DIR ?= build/nif_top
TOP_SYNTH_DIR ?= build/synth/nif_top

MEASURE_DIR ?= build/measure
# show paths under this folder relative to it
MEASURE_BASE ?= build
MEASURE_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
MEASURE_STAGES ?= place cts grt drt
# name the ECO's cells by this prefix
MEASURE_ECO_PREFIX ?=

# Measure the plane
MEASURE_PLANE_LAYOUT ?= $(PLANE_LAYOUT_DIR)
MEASURE_PLANE_DEF ?= $(MEASURE_PLANE_LAYOUT)/final.def
MEASURE_PLANE_SYNTH ?= $(PLANE_SYNTH_DIR)/synth.v
MEASURE_PLANE_SIGNOFF ?= build/signoff/nif_plane
MEASURE_PLANE_STAGE_DEFS ?= $(foreach stage,$(MEASURE_STAGES),$(stage)=$(MEASURE_PLANE_LAYOUT)/$(stage).def)
MEASURE_PLANE_LOGS ?= $(foreach stage,$(MEASURE_STAGES),$(stage)=$(MEASURE_PLANE_LAYOUT)/logs/$(stage).log)
MEASURE_PLANE_LEF ?= $(MEASURE_PLANE_LAYOUT)/nif_plane.lef

# Measure the top
MEASURE_TOP_LAYOUT ?= $(TOP_LAYOUT_DIR)
MEASURE_TOP_DEF ?= $(MEASURE_TOP_LAYOUT)/final.def
MEASURE_TOP_SYNTH ?= $(TOP_SYNTH_DIR)/synth.v
MEASURE_TOP_SIGNOFF ?= build/signoff/nif_top
MEASURE_TOP_STAGE_DEFS ?= $(foreach stage,$(MEASURE_STAGES),$(stage)=$(MEASURE_TOP_LAYOUT)/$(stage).def)
MEASURE_TOP_LOGS ?= $(foreach stage,$(MEASURE_STAGES),$(stage)=$(MEASURE_TOP_LAYOUT)/logs/$(stage).log)
MEASURE_CLAMPS ?= ^u_iso

# Write the record of both levels
MEASURE_RECORD ?= $(MEASURE_DIR)/record.rst
MEASURE_RUN ?= M-xx
MEASURE_TITLE ?= Layouts of $(MEASURE_COMMIT)
MEASURE_COMMIT ?= $(shell git rev-parse --short HEAD)

MEASURE = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) flow/common/measure.py

MEASURE_PLANE_WORDS = --level nif_plane --def $(MEASURE_PLANE_DEF) --synth $(MEASURE_PLANE_SYNTH) \
    --lef $(MEASURE_LEFS) --power $(MEASURE_PLANE_SIGNOFF)/power/instances.tsv \
    --report $(MEASURE_PLANE_SIGNOFF)/report.json \
    $(addprefix --stage ,$(MEASURE_PLANE_STAGE_DEFS)) $(addprefix --log ,$(MEASURE_PLANE_LOGS)) \
    $(if $(MEASURE_ECO_PREFIX),--eco-prefix $(MEASURE_ECO_PREFIX)) --base $(MEASURE_BASE)

MEASURE_TOP_WORDS = --level nif_top --def $(MEASURE_TOP_DEF) --synth $(MEASURE_TOP_SYNTH) \
    --lef $(MEASURE_LEFS) $(MEASURE_PLANE_LEF) --power $(MEASURE_TOP_SIGNOFF)/power/instances.tsv \
    --report $(MEASURE_TOP_SIGNOFF)/report.json --partition nif_plane=$(MEASURE_PLANE_SIGNOFF)/report.json \
    --clamps '$(MEASURE_CLAMPS)' \
    $(addprefix --stage ,$(MEASURE_TOP_STAGE_DEFS)) $(addprefix --log ,$(MEASURE_TOP_LOGS)) --base $(MEASURE_BASE)

measure-plane:
	@mkdir -p $(MEASURE_DIR)
	@$(MEASURE) level $(MEASURE_PLANE_WORDS) --out $(MEASURE_DIR)/nif_plane.rst

measure-top:
	@mkdir -p $(MEASURE_DIR)
	@$(MEASURE) level $(MEASURE_TOP_WORDS) --out $(MEASURE_DIR)/nif_top.rst

# Check that a missing file and a broken power row each stop the measure
# with an error and leave no report
MEASURE_BAD_DIR = $(MEASURE_DIR)/bad

measure-bad:
	@mkdir -p $(MEASURE_BAD_DIR)
	@rm -f $(MEASURE_BAD_DIR)/*.rst $(MEASURE_DIR)/bad.txt
	@sed '100s/\t[^\t]*$$//' $(MEASURE_PLANE_SIGNOFF)/power/instances.tsv > $(MEASURE_BAD_DIR)/instances.tsv
	@for case in missing broken; do \
	    case $$case in \
	        missing) words="--def $(MEASURE_BAD_DIR)/missing.def"; expect="no such file";; \
	        broken) words="--power $(MEASURE_BAD_DIR)/instances.tsv"; expect="fields where 6 are expected";; \
	    esac; \
	    if $(MEASURE) level $(MEASURE_PLANE_WORDS) $$words --out $(MEASURE_BAD_DIR)/$$case.rst \
	        > $(MEASURE_BAD_DIR)/$$case.log 2>&1; then \
	        echo "measure: the $$case input passed, where it must stop the measure"; exit 1; \
	    fi; \
	    grep -q "^measure: error: .*$$expect" $(MEASURE_BAD_DIR)/$$case.log && [ ! -e $(MEASURE_BAD_DIR)/$$case.rst ] || \
	        { echo "measure: the $$case input did not stop with '$$expect'"; cat $(MEASURE_BAD_DIR)/$$case.log; exit 1; }; \
	    echo "$$case: $$(grep '^measure: error' $(MEASURE_BAD_DIR)/$$case.log | sed 's|$(CURDIR)/||')" | tee -a $(MEASURE_DIR)/bad.txt; \
	done

measure: measure-plane measure-top measure-bad
	@$(MEASURE) record --run '$(MEASURE_RUN)' --title '$(MEASURE_TITLE)' --commit $(MEASURE_COMMIT) \
	    --bad $(MEASURE_DIR)/bad.txt --out $(MEASURE_RECORD) $(MEASURE_DIR)/nif_plane.rst $(MEASURE_DIR)/nif_top.rst

# Reach of each level's spare groups: the farthest logic cell that a group
# serves and the delay of a spare's net to it at the slow corner
SPARE_REACH_DIR ?= $(MEASURE_DIR)/spare_reach
SPARE_REACH_PLANE_ODB ?= $(PLANE_LAYOUT_DIR)/final.odb
SPARE_REACH_TOP_ODB ?= $(TOP_LAYOUT_DIR)/final.odb
SPARE_REACH_SETRC ?= $(PLATFORM_DIR)/setRC.tcl
SPARE_REACH_THREADS ?= 4
SPARE_REACH_CELL_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_REACH_PLANE_LIBS ?= $(SPARE_REACH_CELL_LIB) \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SPARE_REACH_TOP_LIBS ?= $(SPARE_REACH_CELL_LIB) $(PLANE_LAYOUT_DIR)/nif_plane_slow.lib

# One level: name, database, libraries
define spare_reach_level
	@rm -f $(SPARE_REACH_DIR)/$(1).rpt
	@test -f $(2) || { echo "spare_reach: no database $(2)"; exit 1; }
	@echo "spare_reach: $(1) from $(2), log in $(SPARE_REACH_DIR)/$(1).log"
	@SPARE_REACH_ODB=$(2) SPARE_REACH_LIBS="$(3)" SPARE_REACH_SETRC=$(SPARE_REACH_SETRC) \
	    SPARE_REACH_REPORT=$(SPARE_REACH_DIR)/$(1).rpt \
	    $(PNR) -threads $(SPARE_REACH_THREADS) -no_splash -exit flow/common/spare_reach.tcl \
	    > $(SPARE_REACH_DIR)/$(1).log 2>&1 || { tail -n 15 $(SPARE_REACH_DIR)/$(1).log; exit 1; }
	@grep -q '^spare_reach: report in' $(SPARE_REACH_DIR)/$(1).log && [ -f $(SPARE_REACH_DIR)/$(1).rpt ] || \
	    { echo "spare_reach: the $(1) run did not finish"; tail -n 15 $(SPARE_REACH_DIR)/$(1).log; exit 1; }
	@sed -n '/^ *median /,/^$$/p' $(SPARE_REACH_DIR)/$(1).rpt

endef

spare-reach: flow/common/spare_reach.tcl
	@mkdir -p $(SPARE_REACH_DIR)
	$(call spare_reach_level,nif_plane,$(SPARE_REACH_PLANE_ODB),$(SPARE_REACH_PLANE_LIBS))
	$(call spare_reach_level,nif_top,$(SPARE_REACH_TOP_ODB),$(SPARE_REACH_TOP_LIBS))

.PHONY: measure measure-plane measure-top measure-bad spare-reach
