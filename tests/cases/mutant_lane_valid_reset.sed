# ================================================================
# mutant_lane_valid_reset.sed  Reset of one stage 3 valid bit removed
# ================================================================
# Lane 3 of u_slice1 only. Applied to spc_pair_lane.sv, spc_slice.sv
# and spc_top.sv, each expression being found in one of them.
s/^module spc_pair_lane (/module spc_pair_lane #(\n  parameter bit MUTANT = 1'b0\n) (/
/^      stage3_valid <= 1'b0;$/d
/^      stage3_valid <= stage2_valid \&\& !best_key\[5\];$/d
/^  assign stub_valid = stage3_valid;$/i\
  if (MUTANT) begin : g_mutant\
    always_ff @(posedge clk) begin\
      stage3_valid <= stage2_valid \&\& !best_key[5];\
    end\
  end else begin : g_original\
    always_ff @(posedge clk or negedge rst_n) begin\
      if (!rst_n) begin\
        stage3_valid <= 1'b0;\
      end else begin\
        stage3_valid <= stage2_valid \&\& !best_key[5];\
      end\
    end\
  end\

/^module spc_slice #(/,/^) (/s/^  parameter int LANES = `SPC_LANES$/  parameter int LANES = `SPC_LANES,\n  parameter int MUTANT_LANE = -1/
s/^    spc_pair_lane u_lane (/    spc_pair_lane #(\n      .MUTANT (j == MUTANT_LANE)\n    ) u_lane (/
s/^  spc_slice u_slice1 (/  spc_slice #(\n    .MUTANT_LANE (3)\n  ) u_slice1 (/
