# ================================================================
# fault_lockstep_fresh.sed  Hit writer fresh window one crossing short
# ================================================================
s/^    oldest      <= crossing - 9'(FRESH_LIMIT);$/    oldest      <= crossing - 9'(FRESH_LIMIT - 1);/
