# ================================================================
# fault_spef_net_missing.sed  Parasitics of the first mapped net deleted
# ================================================================
/^\*D_NET \*1 /,/^\*END/d
