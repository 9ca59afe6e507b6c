# ================================================================
# global_route.tcl  Global routing, repair and antennas
# ================================================================
source flow/setup.tcl
source flow/repair.tcl

open_stage cts
read_repair_corners
read_built_sdc
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# ================================================================
# Global route
# ================================================================
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "Global route"

# ================================================================
# Repair on routed estimates
# ================================================================
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
global_route -end_incremental

# ================================================================
# Antennas
# ================================================================
repair_antennas $antenna_diode -ratio_margin $antenna_margin
connect_supplies
check_placement
check_antennas -report_file $build/global_route_antennas.rpt

# ================================================================
# Reports
# ================================================================
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/global_route_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $build/global_route_hold_paths.txt
report_design_area
report_corners "Global route repaired"

save_stage
