# ================================================================
# fault_sram_clock_root.sed  Offset table port 0 off the tree
# ================================================================
/^ *sky130_sram_[a-z0-9_]* \\u_time_ofs\.u_macro /,/;$/s/\.clk0([^)]*)/.clk0(clk)/
