# ================================================================
# congestion.tcl  Congestion map picture of the placed top
# ================================================================

source flow/setup.tcl

read_views
read_def $build/place.def
set block [ord::get_db_block]

# The heat map needs routes in this session, so the placed layout is
# routed globally again here, with the flow's layers and a short
# overflow repair
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_iterations 10

# ================================================================
# Picture
# ================================================================
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

set die  [$block getDieArea]
set dbu  [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width 2400 [file normalize $build/congestion.png]
exit
