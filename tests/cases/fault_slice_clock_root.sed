# ================================================================
# fault_slice_clock_root.sed  u_slice2 clocked from the clock port
# ================================================================
/^ *spc_slice u_slice2 /,/;$/s/\.clk([^)]*)/.clk(clk)/
