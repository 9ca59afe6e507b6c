# ================================================================
# cold.mk  Setup analysis at the cold slow corners
# ================================================================

# At 1.60 V the kit's cells are slower at -40 C than at 100 C, and
# sign-off times setup at ss_100C_1v60 alone. This analysis is not a
# target: negative slack is a result, and only a missing file, an
# unread report or an unparsed line fails it. The signed-off corner
# is timed the same way first, as the reference for the cold figures.
COLD_CORNERS ?= ss_100C_1v60 ss_n40C_1v60 ss_n40C_1v76
COLD_LEVELS  := slice top flat
COLD_MODES   := func shift
COLD_DIR     ?= $(CHECKS)/cold_corner
COLD_TEST    ?= $(CHECKS)/cold_corner_test

# Inputs, from the build or from a copy of its files in the same
# layout. The top's SRAM views come from COLD_INPUTS/kit. The SDCs
# must be those that the build was signed off with.
COLD_INPUTS         ?= $(B)
COLD_CONSTRAINTS    ?= constraints
COLD_SLICE_NETLIST  ?= $(COLD_INPUTS)/signoff/spc_slice/layout/final.v
COLD_TOP_NETLIST    ?= $(COLD_INPUTS)/signoff/spc_top/layout/final.v
COLD_SLICE_SPEF     ?= $(COLD_INPUTS)/signoff/spc_slice/parasitics/ss_100C_1v60.spef
COLD_TOP_SPEF       ?= $(COLD_INPUTS)/signoff/spc_top/parasitics/ss_100C_1v60.spef
COLD_SLICE_DATABASE ?= $(COLD_INPUTS)/spc_slice/final.odb
COLD_SLICE_LEF      ?= $(COLD_INPUTS)/spc_slice/spc_slice.lef

COLD_SDCS  := $(foreach level,spc_slice spc_top,$(COLD_CONSTRAINTS)/$(level).sdc $(COLD_CONSTRAINTS)/$(level).shift.sdc)
COLD_FILES := $(COLD_SDCS) $(COLD_SLICE_NETLIST) $(COLD_TOP_NETLIST) $(COLD_SLICE_SPEF) $(COLD_TOP_SPEF) \
              $(COLD_SLICE_DATABASE) $(COLD_SLICE_LEF) $(SRAMS:%=$(COLD_INPUTS)/kit/%.lib) $(SRAMS:%=$(COLD_INPUTS)/kit/%.lef)

cold_inputs = BUILD_ROOT=$(COLD_INPUTS) CHECK_DIR=$(COLD_DIR) SRAM_FACTORS=$(COLD_DIR)/sram_scaling.txt CONSTRAINTS=$(COLD_CONSTRAINTS) \
              SLICE_NETLIST=$(COLD_SLICE_NETLIST) TOP_NETLIST=$(COLD_TOP_NETLIST) \
              SLICE_SPEF=$(COLD_SLICE_SPEF) TOP_SPEF=$(COLD_TOP_SPEF) \
              SLICE_DATABASE=$(COLD_SLICE_DATABASE) SLICE_LEF=$(COLD_SLICE_LEF) VIEW_SDC=$(COLD_DIR)/spc_slice.view.sdc

COLD_RUN = timeout $(CHECK_TIMEOUT) $(PNR_SCRIPT) scripts/cold_corner.tcl

.PHONY: cold-corner test-cold-corner

# The slice view of each corner comes first, in a session of its own,
# and every level and mode after it in one session each. All run
# before the verdict, so that the log shows every failure.
cold-corner:
	@rm -rf $(COLD_DIR) && mkdir -p $(COLD_DIR)
	@for file in $(COLD_FILES); do test -s $$file || { echo "FAIL cold corner: missing file $$file"; exit 1; }; done
	@$(SRAM_SCALING) $(PDK_ROOT) > $(COLD_DIR)/sram_scaling.txt || { tail -3 $(COLD_DIR)/sram_scaling.txt; exit 1; }
	@grep -v '^ *set_driving_cell' $(COLD_CONSTRAINTS)/spc_slice.sdc > $(COLD_DIR)/spc_slice.view.sdc
	@failed=0; \
	 for corner in $(COLD_CORNERS); do \
	     echo "== cold corner $$corner view"; \
	     $(cold_inputs) COLD_LEVEL=view CORNER=$$corner $(COLD_RUN) > $(COLD_DIR)/$${corner}_view.log 2>&1; \
	     status=$$?; grep -E '^(FAIL|Cold corner)' $(COLD_DIR)/$${corner}_view.log; \
	     [ $$status -eq 0 ] || { failed=1; echo "FAIL cold corner $$corner view ended with status $$status"; continue; }; \
	     for level in $(COLD_LEVELS); do for mode in $(COLD_MODES); do \
	         echo "== cold corner $$corner $$level $$mode"; \
	         $(cold_inputs) COLD_LEVEL=$$level CORNER=$$corner MODE=$$mode $(COLD_RUN) \
	             > $(COLD_DIR)/$${corner}_$${level}_$$mode.log 2>&1; \
	         status=$$?; grep -E '^(FAIL|Cold corner)' $(COLD_DIR)/$${corner}_$${level}_$$mode.log; \
	         [ $$status -eq 0 ] || { failed=1; echo "FAIL cold corner $$corner $$level $$mode ended with status $$status"; }; \
	     done; done; \
	 done; \
	 [ $$failed -eq 0 ] || { echo "FAIL cold corner: a session failed, so no summary is written"; exit 1; }; \
	 SUMMARY=1 CHECK_DIR=$(COLD_DIR) COLD_CORNERS="$(COLD_CORNERS)" tclsh scripts/cold_corner.tcl

# The analysis must fail on a missing parasitics file, a truncated
# report, a report with a line that it does not read and a missing
# report
test-cold-corner:
	@test -s $(COLD_DIR)/summary.txt || $(MAKE) --no-print-directory cold-corner
	@$(cold_inputs) COLD_CORNERS="$(COLD_CORNERS)" COLD_RUN="$(COLD_RUN)" sh tests/cold_corner/run.sh $(COLD_DIR) $(COLD_TEST)
