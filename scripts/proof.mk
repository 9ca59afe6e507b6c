# ================================================================
# proof.mk  Reset proof of the lane 3 stage 3 valid mutant
# ================================================================

PROOF_DIR       ?= $(CHECKS)/proof_lane_reset
PROOF_TEST_DIR  ?= $(CHECKS)/proof_lane_reset_test
PROOF_BASE      ?= 4
PROOF_INDUCTION ?= 1
PROOF_SOLVER    ?= yices
PROOF_TIMEOUT   ?= 1800

PROOF_MUTATION := tests/cases/mutant_lane_valid_reset.sed
PROOF_RTL       = $(RTL_spc_slice) rtl/spc_reset_sync.sv rtl/spc_merge.sv

.PHONY: proof-lane-reset test-proof-lane-reset

# ================================================================
# Mutated copy
# ================================================================
# The copy takes the mutation of the earlier equivalence attempt, in
# which the register of lane 3 loses its reset and loads at every
# edge, as a reset pin held inactive does. Deleting only the reset
# line would leave a register that holds its value through the reset,
# which is another mutant. The lines that the rules change must each
# stand once in the RTL.
PROOF_LANE_LINES := "      stage3_valid <= 1'b0;" \
                    "      stage3_valid <= stage2_valid && !best_key[5];" \
                    "  assign stub_valid = stage3_valid;" \
                    "module spc_pair_lane ("
PROOF_SLICE_LINES := "module spc_slice \#(" \
                     "  parameter int LANES = \`SPC_LANES" \
                     "    spc_pair_lane u_lane ("

# $(1) folder, $(2) further sed expression on the lane copy
define proof_mutate
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@for line in $(PROOF_LANE_LINES); do \
	     [ "$$(grep -c -x -F "$$line" rtl/spc_pair_lane.sv)" = 1 ] \
	     || { echo "FAIL lane reset proof: rtl/spc_pair_lane.sv does not hold the line '$$line' once"; exit 1; }; \
	 done
	@for line in $(PROOF_SLICE_LINES); do \
	     [ "$$(grep -c -x -F "$$line" rtl/spc_slice.sv)" = 1 ] \
	     || { echo "FAIL lane reset proof: rtl/spc_slice.sv does not hold the line '$$line' once"; exit 1; }; \
	 done
	@sed -f $(PROOF_MUTATION) rtl/spc_pair_lane.sv \
	 | sed -e 's/^module spc_pair_lane #($$/module spc_pair_lane_mutant #(/' $(2) > $(1)/rtl/spc_pair_lane_mutant.sv
	@sed -f $(PROOF_MUTATION) rtl/spc_slice.sv \
	 | sed -e 's/^module spc_slice #($$/module spc_slice_mutant #(/' -e 's/^    spc_pair_lane #($$/    spc_pair_lane_mutant #(/' \
	 > $(1)/rtl/spc_slice_mutant.sv
	@grep -q -x -F "module spc_pair_lane_mutant #(" $(1)/rtl/spc_pair_lane_mutant.sv \
	 && grep -q -x -F "  if (MUTANT) begin : g_mutant" $(1)/rtl/spc_pair_lane_mutant.sv \
	 && ! grep -q -x -F "      stage3_valid <= 1'b0;" $(1)/rtl/spc_pair_lane_mutant.sv \
	 && grep -q -x -F "module spc_slice_mutant #(" $(1)/rtl/spc_slice_mutant.sv \
	 && grep -q -x -F "      .MUTANT (j == MUTANT_LANE)" $(1)/rtl/spc_slice_mutant.sv \
	 && grep -q -x -F "    spc_pair_lane_mutant #(" $(1)/rtl/spc_slice_mutant.sv \
	 || { echo "FAIL lane reset proof: the mutated copy in $(1)/rtl is not as expected"; exit 1; }
	@diff rtl/spc_pair_lane.sv $(1)/rtl/spc_pair_lane_mutant.sv > $(1)/mutation.diff; \
	 diff rtl/spc_slice.sv $(1)/rtl/spc_slice_mutant.sv >> $(1)/mutation.diff; true
endef

# ================================================================
# Model
# ================================================================
# The clock gate cells stay black boxes, which the invariant script
# turns into load enables. The RTL's own assertions on its inputs are
# dropped, so those inputs stay free.
# $(1) folder, $(2) settings of the invariant script, $(3) defines
define proof_model
	@TMPDIR=/tmp timeout $(PROOF_TIMEOUT) yosys -q -l $(1)/miter.log -p ' \
	    read_verilog -sv -lib scripts/formal_sdlclkp.sv; \
	    read_slang -j 1 --top lane_reset_miter $(3) scripts/formal_mux2.sv $(PROOF_RTL) \
	        $(1)/rtl/spc_pair_lane_mutant.sv $(1)/rtl/spc_slice_mutant.sv scripts/lane_reset_miter.sv; \
	    hierarchy -top lane_reset_miter; proc; flatten; \
	    chformal -remove t:$$check a:src=scripts/lane_reset_miter.sv* %d; opt_clean; \
	    write_rtlil $(1)/miter.il' > /dev/null \
	 || { tail -5 $(1)/miter.log; echo "FAIL lane reset proof: the miter was not built ($(1)/miter.log)"; exit 1; }
	@INVARIANT_IN=$(1)/miter.il INVARIANT_OUT=$(1)/proof.il $(2) TMPDIR=/tmp timeout $(PROOF_TIMEOUT) \
	    yosys -q -l $(1)/invariant.log -y scripts/lane_reset_invariant.py > $(1)/invariant.out 2>&1 \
	 || { tail -5 $(1)/invariant.out; echo "FAIL lane reset proof: the invariant was not added ($(1)/invariant.out)"; exit 1; }
	@TMPDIR=/tmp timeout $(PROOF_TIMEOUT) yosys -q -l $(1)/model.log -p ' \
	    read_rtlil $(1)/proof.il; chformal -lower; prep -top lane_reset_miter; \
	    async2sync; opt -keepdc; dffunmap; opt_clean; write_smt2 -wires $(1)/model.smt2' > /dev/null \
	 || { tail -5 $(1)/model.log; echo "FAIL lane reset proof: no solver model ($(1)/model.log)"; exit 1; }
endef

# ================================================================
# Solver runs
# ================================================================
# Each run leaves one line, "passed", "failed" or "undecided" and its
# seconds, in $(1)/$(2).result. Only the solver's status line counts,
# so a time-out or a crash is undecided.
# $(1) folder, $(2) run name, $(3) solver options
define proof_solve
	@start=$$(date +%s); \
	 timeout $(PROOF_TIMEOUT) yosys-smtbmc -s $(PROOF_SOLVER) $(3) --dump-vcd $(1)/$(2).vcd $(1)/model.smt2 \
	     > $(1)/$(2).log 2>&1; \
	 status=$$?; seconds=$$(( $$(date +%s) - start )); \
	 if [ $$status -eq 0 ] && grep -q 'Status: PASSED' $(1)/$(2).log; then verdict=passed; \
	 elif [ $$status -ne 124 ] && grep -q 'Status: FAILED' $(1)/$(2).log; then verdict=failed; \
	 else verdict=undecided; fi; \
	 echo "$$verdict $$seconds" > $(1)/$(2).result
endef

PROOF_BASE_OPTIONS      := --presat -t $(PROOF_BASE)
PROOF_INDUCTION_OPTIONS := --presat -i -t $(PROOF_INDUCTION)

# ================================================================
# Proof
# ================================================================
# The base case starts with the synchronised reset asserted and both
# sides in the same state. The induction step starts from any state in
# which the invariant holds.
proof-lane-reset:
	$(call proof_mutate,$(PROOF_DIR),)
	$(call proof_model,$(PROOF_DIR),,)
	@sed -n 's/^lane_reset_invariant: //p' $(PROOF_DIR)/invariant.out
	$(call proof_solve,$(PROOF_DIR),base,$(PROOF_BASE_OPTIONS))
	$(call proof_solve,$(PROOF_DIR),induction,$(PROOF_INDUCTION_OPTIONS))
	@failed=0; \
	 read verdict seconds < $(PROOF_DIR)/base.result; \
	 if [ "$$verdict" = passed ]; then \
	     echo "PASS lane reset proof: base case $(PROOF_BASE) steps from reset, no assertion fails ($$seconds s)"; \
	 else \
	     failed=1; grep -m 1 'Assert failed' $(PROOF_DIR)/base.log; \
	     echo "FAIL lane reset proof: base case $(PROOF_BASE) steps $$verdict ($$seconds s, $(PROOF_DIR)/base.log)"; \
	 fi; \
	 read verdict seconds < $(PROOF_DIR)/induction.result; \
	 if [ "$$verdict" = passed ]; then \
	     echo "PASS lane reset proof: induction step of $(PROOF_INDUCTION) step, invariant and ports hold ($$seconds s)"; \
	 else \
	     failed=1; grep -m 1 'Assert failed' $(PROOF_DIR)/induction.log; \
	     echo "FAIL lane reset proof: induction step $$verdict ($$seconds s, $(PROOF_DIR)/induction.log)"; \
	 fi; \
	 exit $$failed

# ================================================================
# Proof on bad inputs
# ================================================================
# Each case must end in the expected failure, a solver status of
# FAILED in the named run:
#   stuck     lane 3 stage 3 valid stuck at 1, seen in the base case
#   merge     invariant without the merge FIFO clause, seen in the
#             induction step, where the FIFO may hold more than eight
#   idle      idle stub data compared too, from a start out of reset,
#             seen in the base case, which shows that the mutant
#             reaches the slice's stub_data port
PROOF_STUCK_EDIT := -e 's/^      stage3_valid <= stage2_valid \&\& !best_key\[5\];$$/      stage3_valid <= 1'"'"'b1;/'

test-proof-lane-reset:
	$(call proof_mutate,$(PROOF_TEST_DIR)/stuck,$(PROOF_STUCK_EDIT))
	@grep -q "stage3_valid <= 1'b1;" $(PROOF_TEST_DIR)/stuck/rtl/spc_pair_lane_mutant.sv \
	 || { echo "FAIL lane reset proof test: the stuck valid bit was not planted"; exit 1; }
	$(call proof_model,$(PROOF_TEST_DIR)/stuck,,)
	$(call proof_solve,$(PROOF_TEST_DIR)/stuck,base,$(PROOF_BASE_OPTIONS))
	$(call proof_mutate,$(PROOF_TEST_DIR)/merge,)
	$(call proof_model,$(PROOF_TEST_DIR)/merge,INVARIANT_MERGE_CLAUSE=0,)
	$(call proof_solve,$(PROOF_TEST_DIR)/merge,induction,$(PROOF_INDUCTION_OPTIONS))
	$(call proof_mutate,$(PROOF_TEST_DIR)/idle,)
	$(call proof_model,$(PROOF_TEST_DIR)/idle,INVARIANT_RESET_START=0,-D IDLE_DATA_COMPARED)
	$(call proof_solve,$(PROOF_TEST_DIR)/idle,base,$(PROOF_BASE_OPTIONS))
	@failed=0; \
	 for entry in stuck:base merge:induction idle:base; do \
	     case=$${entry%%:*}; run=$${entry#*:}; \
	     read verdict seconds < $(PROOF_TEST_DIR)/$$case/$$run.result; \
	     where=$$(grep -m 1 -o 'Assert failed.*' $(PROOF_TEST_DIR)/$$case/$$run.log); \
	     if [ "$$verdict" = failed ]; then \
	         echo "PASS lane reset proof test $$case: the $$run run failed ($$where, $$seconds s)"; \
	     else \
	         failed=1; echo "FAIL lane reset proof test $$case: the $$run run $$verdict ($$seconds s)"; \
	     fi; \
	 done; \
	 exit $$failed
