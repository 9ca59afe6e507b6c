# ================================================================
# fault_sram_arc_missing.sed  Clock to output arc of dfxtp_1 renamed
# ================================================================
/cell ("sky130_fd_sc_hd__dfxtp_1")/,/cell ("sky130_fd_sc_hd__dfxtp_2")/s/timing_type : "rising_edge"/timing_type : "falling_edge"/
