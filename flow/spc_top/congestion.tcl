# ================================================================
# congestion.tcl  Congestion map of the top's global route
# ================================================================

source flow/setup.tcl

read_views
read_def $build/global_route.def
set block [ord::get_db_block]

# The heat map needs routes in this session, so the layout of the
# global route stage is routed again here, with the flow's layers and
# capacity adjustments. This router keeps the upper layers on their
# tracks and so sees less room than the flow's. Its overflow repair is
# cut short, because it ran for over nine minutes at ten rounds.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 2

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
