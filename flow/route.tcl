# ================================================================
# route.tcl  Detailed routing
# ================================================================
source flow/setup.tcl
source flow/repair.tcl

open_stage global_route
read_repair_corners
read_built_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set_thread_count $route_threads

set guards [guard_hidden_contacts]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/route_drc.rpt -verbose 1
release_guards $guards

check_antennas -report_file $build/route_antennas.rpt

save_stage
