# ================================================================
# fault_lockstep_age.sed  Merger age limit of 11 for a new head
# ================================================================
s/^        head_ahead\[m\] = {!near || low\[3:0\] > 4'(AGE_LIMIT), low\[3:0\]};$/        head_ahead[m] = {!near || low[3:0] > (m == 3 ? 4'(AGE_LIMIT + 1) : 4'(AGE_LIMIT)), low[3:0]};/
