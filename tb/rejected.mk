# Rejected designs of the ordering models on the bench

REJECTED_DIR ?= build/bench_rejected
REJECTED_PATCHES ?= tests/cases
REJECTED_VARIANTS ?= no_hazard_hold one_tag physical_pointer page_in_data_hold no_tag_block power_down_on_idle
REJECTED_CASES ?= 01 02 03 04 05 06 07 08 09

# ordering cases that each variant must fail
REJECTED_FAIL_no_hazard_hold = 01 03
REJECTED_FAIL_one_tag = 02 03
REJECTED_FAIL_physical_pointer = 04
REJECTED_FAIL_page_in_data_hold = 05
REJECTED_FAIL_no_tag_block = 08
REJECTED_FAIL_power_down_on_idle = 09

.PRECIOUS: $(REJECTED_DIR)/%/patched $(REJECTED_DIR)/%/files.f

# copy the RTL and apply the variant's patch
$(REJECTED_DIR)/%/patched: $(REJECTED_PATCHES)/rejected_%.patch $(BENCH_RTL)
	@echo "rejected: $* is rtl/ with $<"
	@rm -rf $(@D)/rtl && mkdir -p $(@D) && cp -r rtl $(@D)/rtl
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(@D) < $< > $(@D)/patch.log 2>&1 || \
	    { cat $(@D)/patch.log; echo "rejected: $< does not apply to rtl/"; exit 1; }
	@touch $@

$(REJECTED_DIR)/%/files.f: $(REJECTED_DIR)/%/patched designs/nif_top.json tb/bench.mk tb/rejected.mk
	@printf '%s\n' $(call bench_file_list,$(addprefix $(@D)/,$(BENCH_RTL))) > $@

$(REJECTED_DIR)/%/obj/$(BENCH_TOP): $(REJECTED_DIR)/%/files.f $(BENCH_FILES)
	@echo "rejected: building $* in $(@D)"
	@rm -rf $(@D)
	@$(call bench_build,$(@D),$<) > $(REJECTED_DIR)/$*/build.log 2>&1 || { tail -n 30 $(REJECTED_DIR)/$*/build.log; exit 1; }

# Run every ordering case alone on every variant. A case that the variant
# must fail has to end in BENCH FAIL with no error before the case starts,
# so that a fault of the bring-up is not taken for the case. The other
# cases are only recorded.
bench-rejected: $(foreach v,$(REJECTED_VARIANTS),$(REJECTED_DIR)/$(v)/obj/$(BENCH_TOP)) $(BENCH_DATA)
	@wrong=""; \
	for variant in $(REJECTED_VARIANTS); do \
	  case $$variant in $(foreach v,$(REJECTED_VARIANTS),($(v)) must=" $(REJECTED_FAIL_$(v)) ";;) esac; \
	  as_expected=""; other_failed=""; other_passed=""; \
	  for number in $(REJECTED_CASES); do \
	    name=ordering_$$number; log=$(REJECTED_DIR)/$$variant/$$name.log; \
	    start=$$(date +%s%N); \
	    $(REJECTED_DIR)/$$variant/obj/$(BENCH_TOP) +test=hazards +case=tests/cases/$$name.txt \
	        +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=fail; fi; \
	    begun=$$(grep -n -m1 "case $$name: " $$log | cut -d: -f1); \
	    first_error=$$(grep -n -m1 '^ERROR' $$log | cut -d: -f1); \
	    case "$$must" in \
	      *" $$number "*) \
	        if [ $$result = pass ]; then \
	          verdict="passes, must fail"; wrong="$$wrong $$variant/$$number"; \
	        elif [ -z "$$begun" ] || [ -n "$$first_error" -a "$$first_error" -lt "$${begun:-0}" ]; then \
	          verdict="fails before the case"; wrong="$$wrong $$variant/$$number"; \
	        else \
	          verdict="fails as it must"; as_expected="$$as_expected $$number"; \
	        fi;; \
	      *) \
	        verdict="$$result, not judged"; \
	        if [ $$result = pass ]; then other_passed="$$other_passed $$number"; \
	        else other_failed="$$other_failed $$number"; fi;; \
	    esac; \
	    printf 'rejected: %-18s %s  %-22s %6d ms  %s\n' $$variant $$name "$$verdict" $$ms "$$last"; \
	  done; \
	  echo "rejected: $$variant failed as it must:$${as_expected:- none}, also failed:$${other_failed:- none}, passed:$${other_passed:- none}"; \
	done; \
	if [ -n "$$wrong" ]; then echo "rejected: cases not failed as they must:$$wrong"; exit 1; fi; \
	echo "rejected: every variant failed each of its cases"


# The isolation check on a design that clamps a plane before it has
# drained: the off/on run must fail on the check
ISO_BAD_VARIANT = iso_before_drain

bench-iso-bad: $(REJECTED_DIR)/$(ISO_BAD_VARIANT)/obj/$(BENCH_TOP)
	@log=$(REJECTED_DIR)/$(ISO_BAD_VARIANT)/power_cycle.log; \
	$(REJECTED_DIR)/$(ISO_BAD_VARIANT)/obj/$(BENCH_TOP) +test=power_cycle +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'isolation check: clamp enable' $$log; then \
	  echo "rejected: $(ISO_BAD_VARIANT) fails the isolation check as it must"; \
	  grep -m1 'isolation check: clamp enable' $$log; \
	else \
	  echo "rejected: $(ISO_BAD_VARIANT) passed the isolation check, see $$log"; exit 1; \
	fi

.PHONY: bench-rejected bench-iso-bad
