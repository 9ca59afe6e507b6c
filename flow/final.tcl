# ================================================================
# final.tcl  Final database, netlist, parasitics and timing
# ================================================================
source flow/setup.tcl
source flow/repair.tcl

open_stage fill
read_repair_corners
read_built_sdc

# The DEF is written before extraction, which drops the router's
# patches from the database
save_stage

write_verilog -remove_cells $fill_cells $build/final.v
write_sdc $build/final.sdc

# ================================================================
# Extracted timing
# ================================================================
extract_corners final

# The SDC's port budgets count from the register nearest the mean clock
# arrival, chosen when the SDC is read, so it is read again on the
# extracted wires, and the parasitics after it, which time its loads
read_built_sdc
foreach corner $repair_corners {
    read_spef -corner $corner $build/final_$corner.spef
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/final_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $build/final_hold_paths.txt
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_corners "Final"
