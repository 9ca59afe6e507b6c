# ================================================================
# mutant_seed_gate.sed  Seed register clock gate enabled every cycle
# ================================================================
/u_gate_seed (/,/);/s/\.enable      (crossing_start || group_b)/.enable      (1'b1 || group_b)/
