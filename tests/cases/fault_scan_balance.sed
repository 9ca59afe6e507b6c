# ================================================================
# fault_scan_balance.sed  First chain three slice chains long
# ================================================================
s/^\(localparam int LENGTH \[CHAINS\] = '{\)[0-9]*,/\11621,/
