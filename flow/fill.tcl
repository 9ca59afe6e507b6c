# ================================================================
# fill.tcl  Filler cells in the row gaps
# ================================================================
source flow/setup.tcl

open_stage eco

filler_placement $fill_cells
connect_supplies
check_placement

save_stage
