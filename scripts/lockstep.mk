# ================================================================
# lockstep.mk  Merger against its reference model, hit writer against release 1.4
# ================================================================

LOCKSTEP_DIR       ?= $(CHECKS)/lockstep
LOCKSTEP_TIMEOUT   ?= 600
LOCKSTEP_SEED      ?= 1
LOCKSTEP_MERGE_RTL ?= rtl/spc_merge.sv
LOCKSTEP_HIT_RTL   ?= rtl/spc_hit_write.sv

.PHONY: lockstep test-lockstep test-lockstep-age test-lockstep-fresh

# ================================================================
# Lockstep runs
# ================================================================
# The merger runs against its reference model and the hit writer
# against its release 1.4 unit. Each bench ends with one PASS or FAIL
# line. A run fails on a FAIL line, a missing PASS line, a time-out or
# a non-zero status, and sets failed to 1 in the calling shell.
# $(1) bench, $(2) unit under test, $(3) reference, $(4) folder,
# $(5) name in the verdict
lockstep_run = log=$(4)/$(1).log; \
    SIM_CELLS=1 SIM_SEED=$(LOCKSTEP_SEED) SIM_MESSAGES=$(4)/$(1).messages \
        timeout $(LOCKSTEP_TIMEOUT) tools/simulate.sh $(1) $$log \
        tests/lockstep/$(1).sv tests/lockstep/$(3) $(2) rtl/spc_clock_gate.sv +seed=$(LOCKSTEP_SEED) > /dev/null; \
    status=$$?; \
    grep -E '^(FRESH )?MISMATCH' $$log | head -3; \
    grep -E '^(Coverage|PASS|FAIL)' $$log; \
    if [ $$status -eq 124 ]; then \
        failed=1; echo "FAIL $(5) lockstep timed out after $(LOCKSTEP_TIMEOUT) s ($$log)"; \
    elif [ $$status -ne 0 ] || grep -q '^FAIL' $$log || ! grep -qE '^PASS $(5) lockstep: [0-9]+ cycles, 0 mismatches' $$log; then \
        failed=1; grep -v warning $(4)/$(1).messages | tail -5; \
        echo "FAIL $(5) lockstep ended with status $$status ($$log)"; \
    fi

lockstep:
	@rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)
	@failed=0; \
	 $(call lockstep_run,merge_lockstep,$(LOCKSTEP_MERGE_RTL),spc_merge_reference.sv,$(LOCKSTEP_DIR),merge); \
	 $(call lockstep_run,hit_lockstep,$(LOCKSTEP_HIT_RTL),spc_hit_write_release.sv,$(LOCKSTEP_DIR),hit); \
	 exit $$failed

# ================================================================
# Lockstep on planted faults
# ================================================================
# Each fault goes into a copy of one unit, and the lockstep must fail
# on that unit:
#   age     merger age limit of 11 for a new stub landing at the head
#   fresh   hit writer fresh window one crossing short
LOCKSTEP_RUN           = $(MAKE) --no-print-directory lockstep
LOCKSTEP_AGE_MESSAGE   = ^FAIL merge lockstep: [0-9]+ cycles, [1-9][0-9]* mismatches
LOCKSTEP_FRESH_MESSAGE = ^FAIL hit lockstep: [0-9]+ cycles, [0-9]+ mismatches, [1-9][0-9]* freshness mismatches

test-lockstep: test-lockstep-age test-lockstep-fresh

test-lockstep-age:
	$(call plant,lockstep_age,rtl/spc_merge.sv,tests/cases/fault_lockstep_age.sed,$(FAULTS)/lockstep_age.sv)
	$(call expect_failure,lockstep_age,$(LOCKSTEP_RUN) LOCKSTEP_DIR=$(FAULTS)/lockstep_age_input,$(LOCKSTEP_RUN) LOCKSTEP_DIR=$(FAULTS)/lockstep_age LOCKSTEP_MERGE_RTL=$(FAULTS)/lockstep_age.sv,$(LOCKSTEP_AGE_MESSAGE))

test-lockstep-fresh:
	$(call plant,lockstep_fresh,rtl/spc_hit_write.sv,tests/cases/fault_lockstep_fresh.sed,$(FAULTS)/lockstep_fresh.sv)
	$(call expect_failure,lockstep_fresh,$(LOCKSTEP_RUN) LOCKSTEP_DIR=$(FAULTS)/lockstep_fresh_input,$(LOCKSTEP_RUN) LOCKSTEP_DIR=$(FAULTS)/lockstep_fresh LOCKSTEP_HIT_RTL=$(FAULTS)/lockstep_fresh.sv,$(LOCKSTEP_FRESH_MESSAGE))
