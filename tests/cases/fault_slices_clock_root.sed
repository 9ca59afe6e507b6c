# ================================================================
# fault_slices_clock_root.sed  Every slice clocked from the clock port
# ================================================================
/^ *spc_slice u_slice[0-9] /,/;$/s/\.clk([^)]*)/.clk(clk)/
