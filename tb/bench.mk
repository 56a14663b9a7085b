# Top-level testbench of nif_top
#
# bench builds the testbench with the two-state simulator and runs every case,
# bench-4state runs them again in four states. Logs go to build/bench/.

BENCH_DIR ?= build/bench
BENCH_TOP = nif_top_tb
BENCH_PERIOD_NS = 6.666
BENCH_RUNS = workload readstream latency hazards remap failcount registers \
             reset_core reset_axi reset_por power_cycle random
BENCH_FILES = tb/nif_bench_pkg.sv tb/ref_model.sv tb/axi_master.sv tb/array_model.sv \
              tb/page_buffer_model.sv tb/power_switch_model.sv tb/stream_checker.sv tb/nif_top_tb.sv
BENCH_DATA = tests/cases/hazards.txt $(foreach n,01 02 03 04 05 06 07 08 09,tests/cases/ordering_$(n).txt)
BENCH_RTL = $(call design_files,nif_top)

# behavioural views of the SRAM and of the kit cells that the RTL instantiates
BENCH_SRAM_VIEWS ?= $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v
BENCH_CELL_VIEWS ?= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_WORDS = --timescale 1ns/1ps -DFUNCTIONAL

# file list and build command, shared with the rejected designs
bench_file_list = $(1) $(BENCH_SRAM_VIEWS) $(addprefix -v ,$(BENCH_CELL_VIEWS)) $(BENCH_FILES)
bench_build = $(SIM_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style $(BENCH_WORDS) --top-module $(BENCH_TOP) \
    -o $(BENCH_TOP) -j 2 -Mdir $(1) -f $(2)

$(BENCH_DIR)/files.f: designs/nif_top.json tb/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(call bench_file_list,$(BENCH_RTL)) > $@

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_FILES)
	@echo "bench: building $(BENCH_TOP) in $(@D)"
	@rm -rf $(@D)
	@$(call bench_build,$(@D),$<) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

# A run passes when its last line is BENCH PASS and it printed no BENCH FAIL;
# the simulator's closing lines and the figures are left out.
define bench_runs
	@mkdir -p $(BENCH_DIR)/$(1); passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(2) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(1)/$$run.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- \|^FIGURE ' $(BENCH_DIR)/$(1)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(1)/$$run.log; then \
	    passed=$$((passed + 1)); printf 'bench: %-12s pass %6d ms\n' $$run $$ms; \
	  else \
	    failed=$$((failed + 1)); printf 'bench: %-12s FAIL %6d ms  %s\n' $$run $$ms "$$last"; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_DIR)/obj/$(BENCH_TOP) $(BENCH_DATA)
	$(call bench_runs,run,$(BENCH_DIR)/obj/$(BENCH_TOP))

bench-4state: $(BENCH_DIR)/files.f $(BENCH_DATA)
	$(call bench_runs,run4,$(SIM) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) $(BENCH_WORDS))

.PHONY: bench bench-build bench-4state

# Extra bench of the same top, for the tests that the locked bench can't
# hold. The sign-off runs it in the mutants and coverage checks, not in a
# release run. bench-extra and bench-extra-4state run it as bench does, with
# logs in build/bench_extra/.
BENCH_EXTRA_DIR ?= build/bench_extra
BENCH_EXTRA_TOP = nif_top_extra_tb
BENCH_EXTRA_RUNS = array_busy core_reset_pulse axi_reset_edge one_plane_stream answer_timing in_stream \
                   in_stream_loss axi_ready_edges
BENCH_EXTRA_FILES = tb/nif_bench_pkg.sv tb/array_model.sv tb/page_buffer_model.sv tb/power_switch_model.sv \
                    tb/stream_checker.sv tb/nif_top_extra_tb.sv

$(BENCH_EXTRA_DIR)/files.f: BENCH_FILES = $(BENCH_EXTRA_FILES)
$(BENCH_EXTRA_DIR)/files.f: designs/nif_top.json tb/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(call bench_file_list,$(BENCH_RTL)) > $@

$(BENCH_EXTRA_DIR)/obj/$(BENCH_EXTRA_TOP): BENCH_TOP = $(BENCH_EXTRA_TOP)
$(BENCH_EXTRA_DIR)/obj/$(BENCH_EXTRA_TOP): $(BENCH_EXTRA_DIR)/files.f $(BENCH_RTL) $(BENCH_EXTRA_FILES)
	@echo "bench: building $(BENCH_TOP) in $(@D)"
	@rm -rf $(@D)
	@$(call bench_build,$(@D),$<) > $(BENCH_EXTRA_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_EXTRA_DIR)/build.log; exit 1; }

# the run loop of bench, on the extra runs and in the extra folder
bench-extra bench-extra-4state: override BENCH_DIR = $(BENCH_EXTRA_DIR)
bench-extra bench-extra-4state: BENCH_RUNS = $(BENCH_EXTRA_RUNS)

bench-extra: $(BENCH_EXTRA_DIR)/obj/$(BENCH_EXTRA_TOP)
	$(call bench_runs,run,$(BENCH_EXTRA_DIR)/obj/$(BENCH_EXTRA_TOP))

bench-extra-4state: $(BENCH_EXTRA_DIR)/files.f
	$(call bench_runs,run4,$(SIM) -f $(BENCH_EXTRA_DIR)/files.f --top $(BENCH_EXTRA_TOP) $(BENCH_WORDS))

.PHONY: bench-extra bench-extra-4state
