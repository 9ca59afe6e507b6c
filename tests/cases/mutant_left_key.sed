# ================================================================
# mutant_left_key.sed  Key bit 3 of candidate 12 inverted in lane 4
# ================================================================
# Applied to spc_pair_lane.sv and spc_slice.sv. Each expression is
# found in one of the two files only.
s/^module spc_pair_lane (/module spc_pair_lane #(\n  parameter bit MUTANT = 1'b0\n) (/
s/assign candidate_key\[c\] = {!in_window, bend\[3:0\] ^ {4{bend\[4\]}}, bend\[4\]};/assign candidate_key[c] = {!in_window, bend[3:0] ^ {4{bend[4]}} ^ ((MUTANT \&\& c == 12) ? 4'b0100 : 4'b0000), bend[4]};/
s/^    spc_pair_lane u_lane (/    spc_pair_lane #(\n      .MUTANT (j == 4)\n    ) u_lane (/
