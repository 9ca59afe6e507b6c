# ================================================================
# checks.mk  Scan shift, four-state, bench, flat timing, clocks, IR
# ================================================================

CHECKS        := $(B)/checks
CHECK_TIMEOUT ?= 900
# Setup at every slow corner, hold at the fast one. The first corner
# is the one that the planted faults are timed at.
FLAT_CORNERS  := ss_100C_1v60 ss_n40C_1v60 ss_n40C_1v76 ff_n40C_1v95
FLAT_MODES    := func shift

.PHONY: scan-shift-slice scan-shift-top fourstate bench-final bench-lanes5 flat-timing clock-report power-sources-check sram-scaling-check test-own-checks

# ================================================================
# Inputs of each level
# ================================================================
# Sign-off's routed netlist and extracted parasitics once they exist,
# else the placed netlist with parasitics estimated from placement.
# The scripts put the corner in place of % in a parasitics path.
final_netlist = $(B)/signoff/$(1)/layout/final.v
level_netlist = $(or $(wildcard $(call final_netlist,$(1))),$(B)/$(1)/place.v)

SCAN_NETLIST_spc_slice ?= $(call level_netlist,spc_slice)
SCAN_NETLIST_spc_top   ?= $(call level_netlist,spc_top)

ROUTED := $(and $(wildcard $(call final_netlist,spc_slice)),$(wildcard $(call final_netlist,spc_top)))

ifneq ($(ROUTED),)
FLAT_NETLIST_spc_slice := $(call final_netlist,spc_slice)
FLAT_NETLIST_spc_top   := $(call final_netlist,spc_top)
flat_spef = $(B)/signoff/$(1)/parasitics/%.spef
FLAT_TREE := 1
else
FLAT_NETLIST_spc_slice := $(B)/spc_slice/place.v
FLAT_NETLIST_spc_top   := $(B)/spc_top/place.v
flat_spef = $(CHECKS)/parasitics/$(1)_%.spef
FLAT_TREE := 0
endif

# Estimated parasitics of a placed level, one file a corner
$(CHECKS)/parasitics/%.spef: FORCE
	@mkdir -p $(dir $@)
	@stem=$*; level=$$(echo $$stem | sed 's/_[a-z][a-z]_.*//'); corner=$${stem#$${level}_}; \
	 ESTIMATE_LEVEL=$$level ESTIMATE_FROM=$(B)/$$level/place.odb ESTIMATE_SPEF=$@ CORNER=$$corner MODE=func CHECK_DIR=$(dir $@) \
	 timeout $(CHECK_TIMEOUT) $(PNR_SCRIPT) scripts/flat_timing.tcl > $@.log 2>&1 \
	 || { tail -5 $@.log; echo "FAIL no parasitics of $$level at $$corner"; exit 1; }

# ================================================================
# Scan shift
# ================================================================
# $(1) level, $(2) netlist, $(3) slice netlist at the top, $(4) folder,
# $(5) defines
define scan_shift_steps
	@rm -rf $(4) && mkdir -p $(4)
	@LEVEL=$(1) NETLIST=$(2) SLICE_NETLIST=$(3) CHECK_DIR=$(4) \
	 timeout $(CHECK_TIMEOUT) $(PNR_SCRIPT) scripts/scan_shift.tcl > $(4)/trace.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|     |Scan trace)' $(4)/trace.log; \
	 [ $$status -eq 0 ] || { echo "FAIL scan trace of $(1) ended with status $$status ($(4)/trace.log)"; exit 1; }
	@$(SCAN_BALANCE) $(4)/chains.svh $(SCAN_BALANCE_LIMIT)
	@SIM_CELLS=1 SIM_THREADS=$(THREADS) SIM_INCDIRS=$(4) SIM_DEFINES="$(5)" \
	 timeout $(CHECK_TIMEOUT) tools/simulate.sh scan_shift_tb $(4)/shift.log scripts/scan_shift.sv $(2) $(3) \
	 $(if $(3),tb/models/*.sv) > /dev/null; \
	 status=$$?; grep -E '^(FAIL|PASS|     )' $(4)/shift.log; \
	 [ $$status -eq 0 ] && grep -q '^PASS scan shift' $(4)/shift.log \
	 || { echo "FAIL scan shift of $(1) ended with status $$status ($(4)/shift.log)"; exit 1; }
endef

# The longest chain sets the shift cycles of every pattern
SCAN_BALANCE       := python3 scripts/scan_balance.py
SCAN_BALANCE_LIMIT := 1.0

SCAN_DIR_spc_slice ?= $(CHECKS)/scan/spc_slice
SCAN_DIR_spc_top   ?= $(CHECKS)/scan/spc_top

scan-shift-slice:
	$(call scan_shift_steps,spc_slice,$(SCAN_NETLIST_spc_slice),,$(SCAN_DIR_spc_slice),)

scan-shift-top:
	$(call scan_shift_steps,spc_top,$(SCAN_NETLIST_spc_top),$(SCAN_NETLIST_spc_slice),$(SCAN_DIR_spc_top),SCAN_TOP)

# ================================================================
# Four-state simulation
# ================================================================
FOURSTATE_RTL ?= $(RTL_spc_top)
FOURSTATE_DIR ?= $(CHECKS)/fourstate

fourstate:
	@rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	@SIM_CELLS=1 SIM_THREADS=$(THREADS) \
	 timeout $(CHECK_TIMEOUT) tools/simulate.sh fourstate_tb $(FOURSTATE_DIR)/sim.log \
	 $(FOURSTATE_RTL) tb/models/*.sv tests/fourstate/fourstate_tb.sv > /dev/null; \
	 status=$$?; grep -E '^(FAIL|PASS|ERROR|     )' $(FOURSTATE_DIR)/sim.log; \
	 [ $$status -eq 0 ] && grep -q '^PASS four-state' $(FOURSTATE_DIR)/sim.log \
	 || { echo "FAIL four-state simulation ended with status $$status ($(FOURSTATE_DIR)/sim.log)"; exit 1; }

# ================================================================
# Testbench on the final netlists
# ================================================================
# The flow's final netlists of both levels, with the kit's cell models
# and the SRAM models, in the runs of the design description. The
# latency run must print its figure.
BENCH_FINAL_DIR     ?= $(CHECKS)/bench_final
BENCH_FINAL_TOP     ?= $(B)/spc_top/final.v
BENCH_FINAL_SLICE   ?= $(B)/spc_slice/final.v
BENCH_FINAL_TESTS   ?= $(shell python3 -c 'import json; print(" ".join(run.split()[0][6:] for run in json.load(open("designs/spc_top.json"))["bench"]["plusargs"]))') scan_hold
BENCH_FINAL_TIMEOUT ?= 3600

bench-final:
	@rm -rf $(BENCH_FINAL_DIR) && mkdir -p $(BENCH_FINAL_DIR)
	@for netlist in $(BENCH_FINAL_TOP) $(BENCH_FINAL_SLICE); do \
	     [ -s $$netlist ] || { echo "FAIL no netlist $$netlist"; exit 1; }; \
	 done
	@[ -n "$(BENCH_FINAL_TESTS)" ] || { echo "FAIL no bench run selected"; exit 1; }
	@failed=0; \
	 for test in $(BENCH_FINAL_TESTS); do \
	     log=$(BENCH_FINAL_DIR)/$$test.log; start=$$(date +%s); \
	     SIM_CELLS=1 SIM_THREADS=$(THREADS) \
	         timeout $(BENCH_FINAL_TIMEOUT) tools/simulate.sh spc_tb $$log \
	         tb/spc_tb.sv $(BENCH_FINAL_TOP) $(BENCH_FINAL_SLICE) tb/models/*.sv +test=$$test > /dev/null; \
	     status=$$?; seconds=$$(( $$(date +%s) - start )); \
	     grep -E '^(ERROR|BENCH FAIL)' $$log | head -5; \
	     if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	         echo "PASS bench $$test on the final netlists, $$seconds s"; \
	     else \
	         failed=1; echo "FAIL bench $$test on the final netlists ended with status $$status, $$seconds s ($$log)"; \
	     fi; \
	 done; \
	 figure=$$(grep -E '^FIGURE latency_cycles [0-9]+$$' $(BENCH_FINAL_DIR)/latency.log 2>/dev/null); \
	 if [ -n "$$figure" ]; then echo "$$figure"; \
	 else failed=1; echo "FAIL no latency_cycles figure in $(BENCH_FINAL_DIR)/latency.log"; fi; \
	 [ $$failed -eq 0 ]

# ================================================================
# Testbench at five lanes
# ================================================================
# The top elaborated with LANES = 5, which the design description's
# runs never do, in the run of the seed groups and unpaired seeds
BENCH_LANES5_DIR ?= $(CHECKS)/bench_lanes5

bench-lanes5:
	@BENCH_DIR=$(BENCH_LANES5_DIR) BENCH_DEFINES=SPC_LANES=5 BENCH_RUNS="+test=lanes" scripts/bench.sh

# ================================================================
# Flat timing and clock figures
# ================================================================
FLAT_DIR  ?= $(CHECKS)/flat_timing
CLOCK_DIR ?= $(CHECKS)/clock_report

FLAT_SPEF_spc_slice ?= $(call flat_spef,spc_slice)
FLAT_SPEF_spc_top   ?= $(call flat_spef,spc_top)

flat_inputs = TOP_NETLIST=$(FLAT_NETLIST_spc_top) SLICE_NETLIST=$(FLAT_NETLIST_spc_slice) \
              TOP_SPEF=$(FLAT_SPEF_spc_top) SLICE_SPEF=$(FLAT_SPEF_spc_slice) \
              CLOCK_TREE_BUILT=$(FLAT_TREE)

FLAT_SPEFS := $(if $(ROUTED),,$(foreach corner,$(FLAT_CORNERS),$(subst %,$(corner),$(FLAT_SPEF_spc_slice) $(FLAT_SPEF_spc_top))))

# Every corner and mode runs in a session of its own, and all run
# before the verdict, so that the summary covers them all.
# $(1) inputs, $(2) folder
define flat_timing_steps
	@rm -rf $(2) && mkdir -p $(2)
	@failed=0; \
	 for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	     echo "== flat timing $$corner $$mode"; \
	     $(1) CORNER=$$corner MODE=$$mode CHECK_DIR=$(2) \
	         timeout $(CHECK_TIMEOUT) $(PNR_SCRIPT) scripts/flat_timing.tcl > $(2)/$${corner}_$$mode.log 2>&1; \
	     status=$$?; grep -E '^(FAIL|Flat timing)' $(2)/$${corner}_$$mode.log; \
	     [ $$status -eq 0 ] || { failed=1; echo "FAIL flat timing $$corner $$mode ended with status $$status"; }; \
	 done; done; \
	 SUMMARY=1 FLAT_CORNERS="$(FLAT_CORNERS)" CHECK_DIR=$(2) tclsh scripts/flat_timing.tcl || failed=1; \
	 [ $$failed -eq 0 ]
endef

flat-timing: $(FLAT_SPEFS)
	$(call flat_timing_steps,$(flat_inputs),$(FLAT_DIR))

# $(1) inputs, $(2) folder, $(3) corners
define clock_report_steps
	@rm -rf $(2) && mkdir -p $(2)
	@failed=0; \
	 for corner in $(3); do \
	     $(1) CORNER=$$corner CHECK_DIR=$(2) \
	         timeout $(CHECK_TIMEOUT) $(PNR_SCRIPT) scripts/clock_report.tcl > $(2)/$$corner.log 2>&1; \
	     status=$$?; grep -E '^(FAIL|     |Clock report)' $(2)/$$corner.log; \
	     [ $$status -eq 0 ] || { failed=1; echo "FAIL clock report $$corner ended with status $$status"; }; \
	 done; \
	 [ $$failed -eq 0 ]
endef

clock-report: $(FLAT_SPEFS)
	$(call clock_report_steps,$(flat_inputs),$(CLOCK_DIR),$(FLAT_CORNERS))

# ================================================================
# IR feed points
# ================================================================
# The feed points in the top's sign-off configuration against those
# that the final DEF draws
POWER_DEF    ?= $(B)/spc_top/final.def
POWER_CONFIG ?= signoff/spc_top.toml
POWER_CHECK   = python3 scripts/power_sources.py --check

power-sources-check:
	@test -s $(POWER_DEF) || { echo "FAIL feed points: no DEF $(POWER_DEF)"; exit 1; }
	@$(POWER_CHECK) $(POWER_DEF) $(POWER_CONFIG)

# ================================================================
# SRAM corner scaling
# ================================================================
# The factors that the top's SDCs give the SRAMs against those that
# the kit's cells give
SRAM_SCALING := python3 scripts/sram_scaling.py
SRAM_SDCS    ?= constraints/spc_top.sdc constraints/spc_top.shift.sdc

# $(1) SDC files
define sram_factor_steps
	@$(SRAM_SCALING) $(PDK_ROOT) > $(CHECKS)/sram_scaling.txt || { tail -3 $(CHECKS)/sram_scaling.txt; exit 1; }
	@corners=$$(sed -n 's/^FACTOR \([^ ]*\) late .*/\1/p' $(CHECKS)/sram_scaling.txt); \
	 [ $$(echo $$corners | wc -w) -eq 5 ] || { echo "FAIL SRAM factors: expected late factors of five corners, found: $$corners"; exit 1; }; \
	 failed=0; \
	 for corner in $$corners; do \
	     late=$$(sed -n "s/^FACTOR $$corner late //p" $(CHECKS)/sram_scaling.txt); \
	     early=$$(sed -n "s/^FACTOR $$corner early //p" $(CHECKS)/sram_scaling.txt); \
	     [ -n "$$early" ] || { failed=1; echo "FAIL SRAM factors: no early factor of $$corner"; continue; }; \
	     for sdc in $(1); do \
	         grep -qE "^    $$corner +$$late +$$early$$" $$sdc \
	             || { failed=1; echo "FAIL SRAM factors: $$sdc has no row $$corner late $$late early $$early"; }; \
	     done; \
	 done; \
	 [ $$failed -eq 0 ] && echo "PASS SRAM factors: late and early factors of" $$corners "in $(words $(1)) SDC files"
endef

sram-scaling-check:
	@mkdir -p $(CHECKS)
	$(call sram_factor_steps,$(SRAM_SDCS))

# ================================================================
# Hand-off runs
# ================================================================
# The hand-off's own run, on the final netlists and parasitics that
# make builds, whether or not sign-off has run
HANDOFF_FLAT_DIR     ?= $(B)/handoff/flat_timing
HANDOFF_FLAT_LEVELS  := spc_slice spc_top
HANDOFF_FLAT_FILES   := $(foreach level,$(HANDOFF_FLAT_LEVELS),$(B)/$(level)/final.v \
                            $(FLAT_CORNERS:%=$(B)/$(level)/final_%.spef))
HANDOFF_FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
                            $(foreach kind,setup hold,$(HANDOFF_FLAT_DIR)/$(corner)_$(mode).$(kind).txt)))

handoff_flat_inputs = TOP_NETLIST=$(B)/spc_top/final.v SLICE_NETLIST=$(B)/spc_slice/final.v \
                      TOP_SPEF=$(B)/spc_top/final_%.spef SLICE_SPEF=$(B)/spc_slice/final_%.spef \
                      CLOCK_TREE_BUILT=1

.PHONY: flat-timing-handoff
flat-timing-handoff: $(HANDOFF_FLAT_DIR)/summary.txt

$(HANDOFF_FLAT_DIR)/summary.txt: $(HANDOFF_FLAT_FILES) $(SRAM_LIBS) $(SRAM_LEFS) scripts/flat_timing.tcl \
                                 constraints/spc_top.sdc constraints/spc_top.shift.sdc
	$(call flat_timing_steps,$(handoff_flat_inputs),$(HANDOFF_FLAT_DIR))
	@for report in $(HANDOFF_FLAT_REPORTS); do \
	     test -s $$report || { echo "FAIL flat timing wrote no $$report"; exit 1; }; \
	 done

# Clock arrival at the slice pins and registers at every corner of the
# hand-off parasitics
HANDOFF_CLOCK_DIR     ?= $(B)/handoff/clock_report
HANDOFF_CLOCK_CORNERS := ss_100C_1v60 ss_n40C_1v60 ss_n40C_1v76 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CLOCK_REPORTS := $(HANDOFF_CLOCK_CORNERS:%=$(HANDOFF_CLOCK_DIR)/%.txt)

.PHONY: clock-report-handoff
clock-report-handoff: $(HANDOFF_CLOCK_REPORTS)

$(HANDOFF_CLOCK_REPORTS) &: $(foreach level,$(HANDOFF_FLAT_LEVELS),$(B)/$(level)/final.v \
                             $(HANDOFF_CLOCK_CORNERS:%=$(B)/$(level)/final_%.spef)) \
                           $(SRAM_LIBS) $(SRAM_LEFS) scripts/clock_report.tcl constraints/spc_top.sdc
	$(call clock_report_steps,$(handoff_flat_inputs),$(HANDOFF_CLOCK_DIR),$(HANDOFF_CLOCK_CORNERS))
	@for report in $(HANDOFF_CLOCK_REPORTS); do \
	     test -s $$report || { echo "FAIL clock report wrote no $$report"; exit 1; }; \
	 done

# ================================================================
# Planted faults
# ================================================================
# Each check runs on its input and on a copy with one fault. It must
# fail on the copy with a message of the fault's kind that the
# unchanged input does not give. A copy that the planting leaves
# unchanged fails the test.
FAULTS       := $(CHECKS)/faults
FIRST_CORNER := $(word 1,$(FLAT_CORNERS))
FAULT_TESTS  := test-chain-cut test-scan-balance test-scan-enable test-cfg-ack-reset test-spef-net-missing test-slice-clock-open \
                test-slice-budget-over test-slice-budget-missing test-slice-budget-unread test-slice-budget-cold \
                test-slice-clock-spread test-slice-clock-offset test-port-register-clock test-sram-clock \
                test-power-strap-removed test-sram-arc-missing test-sram-factor-stale test-sram-factor-cold \
                test-budget-view-missing test-duty-bound

.PHONY: $(FAULT_TESTS)
test-own-checks: $(FAULT_TESTS)

# $(1) name, $(2) source, $(3) planting script, $(4) copy
define plant
	@mkdir -p $(FAULTS) $(dir $(4))
	@sed -f $(3) $(2) > $(4)
	@! cmp -s $(2) $(4) || { echo "FAIL $(1) planted nothing into $(2)"; exit 1; }
endef

# $(1) name, $(2) check on the input, $(3) check on the copy, $(4) message
define expect_failure
	@$(2) > $(FAULTS)/$(1).input.log 2>&1 || true
	@if $(3) > $(FAULTS)/$(1).log 2>&1; then echo "FAIL the check passed $(1)"; exit 1; fi
	@grep -E '$(4)' $(FAULTS)/$(1).input.log > $(FAULTS)/$(1).input.fail || true
	@grep -E '$(4)' $(FAULTS)/$(1).log | grep -v -x -F -f $(FAULTS)/$(1).input.fail | head -3 | grep . \
	 || { echo "FAIL the check gave no message of its own on $(1) ($(FAULTS)/$(1).log)"; exit 1; }
	@echo "PASS the check failed on $(1)"
endef

SCAN_SLICE_RUN = $(MAKE) --no-print-directory scan-shift-slice

test-chain-cut:
	$(call plant,chain_cut,$(SCAN_NETLIST_spc_slice),tests/cases/fault_chain_cut.sed,$(FAULTS)/chain_cut.v)
	$(call expect_failure,chain_cut,$(SCAN_SLICE_RUN) SCAN_DIR_spc_slice=$(FAULTS)/chain_cut_input,$(SCAN_SLICE_RUN) SCAN_NETLIST_spc_slice=$(FAULTS)/chain_cut.v SCAN_DIR_spc_slice=$(FAULTS)/chain_cut,^FAIL chain [0-9]+ breaks)

test-scan-balance:
	$(call plant,scan_balance,$(SCAN_DIR_spc_top)/chains.svh,tests/cases/fault_scan_balance.sed,$(FAULTS)/scan_balance.svh)
	$(call expect_failure,scan_balance,$(SCAN_BALANCE) $(SCAN_DIR_spc_top)/chains.svh $(SCAN_BALANCE_LIMIT),$(SCAN_BALANCE) $(FAULTS)/scan_balance.svh $(SCAN_BALANCE_LIMIT),^FAIL scan balance: .* above it)

test-scan-enable:
	$(call plant,scan_enable,$(SCAN_NETLIST_spc_slice),tests/cases/fault_scan_enable.sed,$(FAULTS)/scan_enable.v)
	$(call expect_failure,scan_enable,$(SCAN_SLICE_RUN) SCAN_DIR_spc_slice=$(FAULTS)/scan_enable_input,$(SCAN_SLICE_RUN) SCAN_NETLIST_spc_slice=$(FAULTS)/scan_enable.v SCAN_DIR_spc_slice=$(FAULTS)/scan_enable,^FAIL chain [0-9]+: .*lost)

FOURSTATE_RUN = $(MAKE) --no-print-directory fourstate

test-cfg-ack-reset:
	$(call plant,cfg_ack_reset,rtl/spc_cfg.sv,tests/cases/fault_cfg_ack_reset.sed,$(FAULTS)/cfg_ack_reset/spc_cfg.sv)
	$(call expect_failure,cfg_ack_reset,$(FOURSTATE_RUN) FOURSTATE_DIR=$(FAULTS)/cfg_ack_reset/input,$(FOURSTATE_RUN) FOURSTATE_RTL="$(patsubst rtl/spc_cfg.sv,$(FAULTS)/cfg_ack_reset/spc_cfg.sv,$(RTL_spc_top))" FOURSTATE_DIR=$(FAULTS)/cfg_ack_reset/sim,^FAIL cfg_ack is)

FLAT_RUN  = env $(flat_inputs) CORNER=$(FIRST_CORNER) MODE=func
FLAT_TOOL = timeout $(CHECK_TIMEOUT) $(PNR_SCRIPT)

test-spef-net-missing: $(FLAT_SPEFS)
	$(call plant,spef_net_missing,$(subst %,$(FIRST_CORNER),$(FLAT_SPEF_spc_slice)),tests/cases/fault_spef_net_missing.sed,$(FAULTS)/spef_net_missing.spef)
	$(call expect_failure,spef_net_missing,$(FLAT_RUN) CHECK_DIR=$(FAULTS)/spef_input $(FLAT_TOOL) scripts/flat_timing.tcl,$(FLAT_RUN) SLICE_SPEF=$(FAULTS)/spef_net_missing.spef CHECK_DIR=$(FAULTS)/spef_net_missing $(FLAT_TOOL) scripts/flat_timing.tcl,^FAIL .*drivers have no or partial parasitics)

test-slice-clock-open: $(FLAT_SPEFS)
	$(call plant,slice_clock_open,$(FLAT_NETLIST_spc_top),tests/cases/fault_slice_clock_open.sed,$(FAULTS)/slice_clock_open.v)
	$(call expect_failure,slice_clock_open,$(FLAT_RUN) CHECK_DIR=$(FAULTS)/clock_input $(FLAT_TOOL) scripts/clock_report.tcl,$(FLAT_RUN) TOP_NETLIST=$(FAULTS)/slice_clock_open.v CHECK_DIR=$(FAULTS)/slice_clock_open $(FLAT_TOOL) scripts/clock_report.tcl,^FAIL u_slice2/clk has no clock arrival)

# Slice budgets from a copy of the slice's SDC
SLICE_SDC_FUNC := constraints/spc_slice.sdc

# $(1) name, $(2) message
define budget_fault
	$(call plant,$(1),$(SLICE_SDC_FUNC),tests/cases/fault_$(1).sed,$(FAULTS)/$(1).sdc)
	$(call expect_failure,$(1),$(FLAT_RUN) CHECK_DIR=$(FAULTS)/$(1)_input $(FLAT_TOOL) scripts/flat_timing.tcl,$(FLAT_RUN) SLICE_SDC=$(FAULTS)/$(1).sdc CHECK_DIR=$(FAULTS)/$(1) $(FLAT_TOOL) scripts/flat_timing.tcl,$(2))
endef

test-slice-budget-over: $(FLAT_SPEFS)
	$(call budget_fault,slice_budget_over,^FAIL u_slice[0-9] (left|right) output max use [0-9.]+ ns over the budget of 0\.200 ns)

test-slice-budget-missing: $(FLAT_SPEFS)
	$(call budget_fault,slice_budget_missing,^FAIL [0-9]+ slice port budgets are missing)

test-slice-budget-unread: $(FLAT_SPEFS)
	$(call budget_fault,slice_budget_unread,^FAIL the slice SDC .* stops the budget reading: invalid command name "set_false_path")

# An exchange input budget that every slice meets at ss_100C_1v60 and
# passes at the cold corner, so that the check must fail there and only
# there
FLAT_COLD_CORNER := ss_n40C_1v60
FLAT_COLD_RUN    = env $(flat_inputs) CORNER=$(FLAT_COLD_CORNER) MODE=func
FLAT_COLD_BUDGET = ^FAIL u_slice[0-9] (left|right) input max use [0-9.]+ ns over the budget of 2\.850 ns at $(FLAT_COLD_CORNER)

test-slice-budget-cold: $(FLAT_SPEFS)
	$(call plant,slice_budget_cold,$(SLICE_SDC_FUNC),tests/cases/fault_slice_budget_cold.sed,$(FAULTS)/slice_budget_cold.sdc)
	@$(FLAT_RUN) SLICE_SDC=$(FAULTS)/slice_budget_cold.sdc CHECK_DIR=$(FAULTS)/slice_budget_cold_warm $(FLAT_TOOL) scripts/flat_timing.tcl \
	     > $(FAULTS)/slice_budget_cold.warm.log 2>&1 || true
	@! grep -E '(left|right) input max use .* over the budget' $(FAULTS)/slice_budget_cold.warm.log \
	 || { echo "FAIL the planted exchange budget is already passed at $(FIRST_CORNER) ($(FAULTS)/slice_budget_cold.warm.log)"; exit 1; }
	$(call expect_failure,slice_budget_cold,$(FLAT_COLD_RUN) CHECK_DIR=$(FAULTS)/slice_budget_cold_input $(FLAT_TOOL) scripts/flat_timing.tcl,$(FLAT_COLD_RUN) SLICE_SDC=$(FAULTS)/slice_budget_cold.sdc CHECK_DIR=$(FAULTS)/slice_budget_cold $(FLAT_TOOL) scripts/flat_timing.tcl,$(FLAT_COLD_BUDGET))

# Half-cycle paths timed with a high phase of 25%
test-duty-bound: $(FLAT_SPEFS)
	$(call plant,duty_bound,constraints/spc_top.sdc,tests/cases/fault_duty_bound.sed,$(FAULTS)/duty_bound.sdc)
	$(call expect_failure,duty_bound,$(FLAT_RUN) CHECK_DIR=$(FAULTS)/duty_bound_input $(FLAT_TOOL) scripts/flat_timing.tcl,$(FLAT_RUN) TOP_SDC=$(FAULTS)/duty_bound.sdc CHECK_DIR=$(FAULTS)/duty_bound $(FLAT_TOOL) scripts/flat_timing.tcl,^FAIL setup slack -[0-9.]+ ns from the (rise to the fall|fall to the rise) edge of clk)

# $(1) name, $(2) message
define clock_fault
	$(call plant,$(1),$(FLAT_NETLIST_spc_top),tests/cases/fault_$(1).sed,$(FAULTS)/$(1).v)
	$(call expect_failure,$(1),$(FLAT_RUN) CHECK_DIR=$(FAULTS)/$(1)_input $(FLAT_TOOL) scripts/clock_report.tcl,$(FLAT_RUN) TOP_NETLIST=$(FAULTS)/$(1).v CHECK_DIR=$(FAULTS)/$(1) $(FLAT_TOOL) scripts/clock_report.tcl,$(2))
endef

test-slice-clock-spread: $(FLAT_SPEFS)
	$(call clock_fault,slice_clock_root,^FAIL slice clock pins differ by [0-9.]+ ns)

test-slice-clock-offset: $(FLAT_SPEFS)
	$(call clock_fault,slices_clock_root,^FAIL u_slice[0-9] register mean lies [-+][0-9.]+ ns from the top register mean)

test-port-register-clock: $(FLAT_SPEFS)
	$(call clock_fault,port_register_clock,^FAIL clk registers on port paths more than [0-9.]+ ns off the top register mean)

test-sram-clock: $(FLAT_SPEFS)
	$(call clock_fault,sram_clock_root,^FAIL \S+/clk0 \((upright|inverted)\) lies [-+][0-9.]+ ns from the top register mean)

# The feed points are written from the input DEF into a copy of the
# configuration first, so that the test holds whether or not the
# committed ones are current.
test-power-strap-removed:
	$(call plant,power_strap_removed,$(POWER_DEF),tests/cases/fault_power_strap_removed.sed,$(FAULTS)/power_strap_removed.def)
	@cp $(POWER_CONFIG) $(FAULTS)/power_sources.toml
	@python3 scripts/power_sources.py $(POWER_DEF) $(FAULTS)/power_sources.toml > /dev/null
	$(call expect_failure,power_strap_removed,$(POWER_CHECK) $(POWER_DEF) $(FAULTS)/power_sources.toml,$(POWER_CHECK) $(FAULTS)/power_strap_removed.def $(FAULTS)/power_sources.toml,^FAIL feed points in .* differ)

# ================================================================
# SRAM corner scaling faults
# ================================================================
# The script reads a kit tree, so the fault goes into a copy of the
# slow library inside a tree of links to the kit's other files.
SRAM_KIT     := $(FAULTS)/sram_kit
SRAM_CELLS   := sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_SLOW    := $(SRAM_CELLS)/sky130_fd_sc_hd__ss_100C_1v60.lib

test-sram-arc-missing:
	@rm -rf $(SRAM_KIT) && mkdir -p $(SRAM_KIT)/$(SRAM_CELLS) $(SRAM_KIT)/sky130A/libs.ref/sky130_sram_macros
	@for corner in tt_025C_1v80 ff_n40C_1v95 tt_100C_1v80; do \
	   ln -s $(PDK_ROOT)/$(SRAM_CELLS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_KIT)/$(SRAM_CELLS)/; \
	 done
	@ln -s $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib $(SRAM_KIT)/sky130A/libs.ref/sky130_sram_macros/lib
	$(call plant,sram_arc_missing,$(PDK_ROOT)/$(SRAM_SLOW),tests/cases/fault_sram_arc_missing.sed,$(SRAM_KIT)/$(SRAM_SLOW))
	$(call expect_failure,sram_arc_missing,$(SRAM_SCALING) $(PDK_ROOT),$(SRAM_SCALING) $(SRAM_KIT),^FAIL sram_scaling: .*no rising_edge arc CLK to Q)

test-sram-factor-stale:
	$(call plant,sram_factor_stale,constraints/spc_top.sdc,tests/cases/fault_sram_factor_stale.sed,$(FAULTS)/sram_factor_stale.sdc)
	$(call expect_failure,sram_factor_stale,$(MAKE) --no-print-directory sram-scaling-check SRAM_SDCS=constraints/spc_top.sdc,$(MAKE) --no-print-directory sram-scaling-check SRAM_SDCS=$(FAULTS)/sram_factor_stale.sdc,^FAIL SRAM factors: .* has no row ss_100C_1v60 late 2\.09)

# The cold corner given the factor of ss_100C_1v60, as a choice by role
# would give it
test-sram-factor-cold:
	$(call plant,sram_factor_cold,constraints/spc_top.sdc,tests/cases/fault_sram_factor_cold.sed,$(FAULTS)/sram_factor_cold.sdc)
	$(call expect_failure,sram_factor_cold,$(MAKE) --no-print-directory sram-scaling-check SRAM_SDCS=constraints/spc_top.sdc,$(MAKE) --no-print-directory sram-scaling-check SRAM_SDCS=$(FAULTS)/sram_factor_cold.sdc,^FAIL SRAM factors: .* has no row ss_n40C_1v60 late 2\.27)

# The slice view held to budgets, from a slice SDC that lacks some
BUDGET_VIEW_SOURCE := $(B)/spc_slice/spc_slice_ss_100C_1v60.lib

test-budget-view-missing: $(BUDGET_VIEW_SOURCE)
	$(call plant,budget_view_missing,constraints/spc_slice.sdc,tests/cases/fault_budget_view_missing.sed,$(FAULTS)/budget_view_missing.sdc)
	$(call expect_failure,budget_view_missing,python3 scripts/budget_view.py max $(BUDGET_VIEW_SOURCE) constraints/spc_slice.sdc $(FAULTS)/budget_view_input.lib,python3 scripts/budget_view.py max $(BUDGET_VIEW_SOURCE) $(FAULTS)/budget_view_missing.sdc $(FAULTS)/budget_view_missing.lib,pin cfg_rdata\[[0-9]+\] has timing arcs but no max and min output budget)
