# Netlist simulations: scan shift, four-state reset and power cycle

include tools/netsim.mk

NETSIM_DIR ?= build/netsim
NETSIM_TIMEOUT ?= 300
# Core clock period of the off/on and reset runs, as in designs/*.json
NETSIM_PERIOD_NS ?= 6.666
NETSIM_KIT = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v
NETSIM_SCRIPTS = checks/netsim/netlist.py checks/netsim/runner.py checks/netsim/nif_top_signals.svh

# netlists under test, and the layout stages that write them
NETSIM_TOP_LAYOUT = $(or $(TOP_LAYOUT_DIR),build/nif_top)
NETSIM_PLANE_LAYOUT = $(or $(PLANE_LAYOUT_DIR),build/nif_plane)
NETSIM_TOP_ROUTED ?= $(NETSIM_TOP_LAYOUT)/final.v
NETSIM_PLANE_ROUTED ?= $(NETSIM_PLANE_LAYOUT)/final.v
NETSIM_TOP_CHAINS ?= $(NETSIM_TOP_LAYOUT)/reports/scan_chains.rpt
NETSIM_PLANE_CHAINS ?= $(NETSIM_PLANE_LAYOUT)/reports/scan_chains.rpt
NETSIM_ROUTED = $(NETSIM_TOP_LAYOUT)/final.odb $(NETSIM_PLANE_LAYOUT)/final.odb
NETSIM_TOP_SYNTH ?= $(or $(TOP_SYNTH_DIR),build/synth/nif_top)/synth.v

# the planes of the reset run are RTL, as their design file lists it
NETSIM_PLANE_DESIGN ?= designs/nif_plane.json
NETSIM_PLANE_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(NETSIM_PLANE_DESIGN))
NETSIM_BENCH_DIR ?= tb
NETSIM_BENCH_MODELS = $(addprefix $(NETSIM_BENCH_DIR)/,nif_bench_pkg.sv ref_model.sv axi_master.sv array_model.sv \
                      page_buffer_model.sv power_switch_model.sv stream_checker.sv)

netsim_common = --out $(NETSIM_DIR)/$(1) --timeout $(NETSIM_TIMEOUT) --period-ns $(NETSIM_PERIOD_NS) --kit $(NETSIM_KIT) \
    $(if $(2),--case tests/cases/$(2))

# Scan shift through the 20 chains, top and planes routed
define netsim_scan
	@$(PYTHON) -B checks/netsim/scan_shift.py --simulator "$(call netsim_command,scan_shift_tb)" \
	    $(call netsim_common,$(1),$(2)) --top $(NETSIM_TOP_ROUTED) --plane $(NETSIM_PLANE_ROUTED) \
	    --top-chains $(NETSIM_TOP_CHAINS) --plane-chains $(NETSIM_PLANE_CHAINS)
endef

NETSIM_SCAN_INPUTS = $(NETSIM_ROUTED) $(NETSIM_SCRIPTS) \
    checks/netsim/scan_shift.py checks/netsim/scan_shift_tb.sv

netsim-scan: $(NETSIM_SCAN_INPUTS)
	$(call netsim_scan,scan)

netsim-scan-bad: $(NETSIM_SCAN_INPUTS) tests/cases/netsim_scan_bad.edits tests/cases/netsim_scan_bad.expected
	$(call netsim_scan,scan_bad,netsim_scan_bad)

# Reset from an unknown state, synthesized top with the planes' RTL
define netsim_reset
	@$(PYTHON) -B checks/netsim/reset_x.py --simulator "$(call netsim_command,reset_x_tb)" \
	    $(call netsim_common,$(1),$(2)) --top $(NETSIM_TOP_SYNTH) --plane $(NETSIM_PLANE_RTL)
endef

NETSIM_RESET_INPUTS = $(NETSIM_TOP_SYNTH) $(NETSIM_PLANE_RTL) $(NETSIM_SCRIPTS) \
    checks/netsim/reset_x.py checks/netsim/reset_x_tb.sv

netsim-reset: $(NETSIM_RESET_INPUTS)
	$(call netsim_reset,reset)

netsim-reset-bad: $(NETSIM_RESET_INPUTS) tests/cases/netsim_reset_bad.edits tests/cases/netsim_reset_bad.expected
	$(call netsim_reset,reset_bad,netsim_reset_bad)

# Off/on cycle of the planes, top and planes routed
define netsim_power
	@$(PYTHON) -B checks/netsim/power_cycle.py --simulator "$(call netsim_command,power_cycle_tb)" \
	    $(call netsim_common,$(1),$(2)) --top $(NETSIM_TOP_ROUTED) --plane $(NETSIM_PLANE_ROUTED) \
	    --bench $(NETSIM_BENCH_MODELS)
endef

NETSIM_POWER_INPUTS = $(NETSIM_ROUTED) $(NETSIM_BENCH_MODELS) $(NETSIM_SCRIPTS) \
    checks/netsim/power_cycle.py checks/netsim/power_cycle_tb.sv

netsim-power: $(NETSIM_POWER_INPUTS)
	$(call netsim_power,power)

netsim-power-bad: $(NETSIM_POWER_INPUTS) tests/cases/netsim_power_bad.edits tests/cases/netsim_power_bad.expected
	$(call netsim_power,power_bad,netsim_power_bad)

# every check, and every check on its broken input
netsim: netsim-scan netsim-reset netsim-power
netsim-bad: netsim-scan-bad netsim-reset-bad netsim-power-bad

.PHONY: netsim netsim-bad netsim-scan netsim-scan-bad netsim-reset netsim-reset-bad netsim-power netsim-power-bad
