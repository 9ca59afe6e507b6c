# ================================================================
# eco.tcl  Timing repair on the routed database
# ================================================================
source flow/setup.tcl
source flow/repair.tcl

open_stage route
read_repair_corners
read_built_sdc
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

set block [ord::get_db_block]

# ================================================================
# Procedures
# ================================================================
# Master and place of every instance, to find what a repair changed
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

proc changed_nets {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# ================================================================
# Routed timing
# ================================================================
extract_corners route
report_corners "Routed"

set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss  [expr {[worst_slack -min] < 0}]

# ================================================================
# Repair and reroute
# ================================================================
# Only cells that the repair adds or resizes move, and only their nets
# are routed again. The wires are extracted, so the hold margin is the
# small one of the routed database.
if {$setup_miss || $hold_miss} {
    set before [cell_states]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    if {$setup_miss} {
        repair_timing -setup -setup_margin 0
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    connect_supplies

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    check_placement

    set touched [changed_nets $before]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [llength $touched] nets routed again"
    global_route -end_incremental

    set_thread_count $route_threads
    set guards [guard_hidden_contacts]
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/eco_drc.rpt -verbose 1
    release_guards $guards
    set_thread_count $threads

    extract_corners eco
    report_corners "After ECO"
} else {
    puts "ECO: setup and hold met at both corners, nothing to repair"
}

check_antennas -report_file $build/eco_antennas.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $build/eco_hold_paths.txt

save_stage
