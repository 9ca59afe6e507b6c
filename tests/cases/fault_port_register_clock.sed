# ================================================================
# fault_port_register_clock.sed  Stub valid register off the tree
# ================================================================
/^ *sky130_fd_sc_hd__[a-z0-9_]* \\u_tag\.stub_valid\[0\]/,/;$/s/\.CLK([^)]*)/.CLK(clk)/
