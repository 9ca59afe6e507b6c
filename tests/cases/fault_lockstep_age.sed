# ================================================================
# fault_lockstep_age.sed  Merger age limit of 11
# ================================================================
s/^    return {!near || low\[3:0\] > 4'(AGE_LIMIT), low\[3:0\]};$/    return {!near || low[3:0] > 4'(AGE_LIMIT + 1), low[3:0]};/
