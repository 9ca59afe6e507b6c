# ================================================================
# fault_sram_factor_stale.sed  Slow corner SRAM factor off the kit's
# ================================================================
s/^    set sram_late 2\.09$/    set sram_late 2.11/
