# ================================================================
# eco.tcl  Top slew and timing repair on the routed database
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
lassign [split $signal_layers -] bottom_layer top_layer

# ================================================================
# Procedures
# ================================================================
# Pins over their slew, capacitance or fanout limit at any corner,
# counted with the ports under case analysis switching
proc limit_misses {} {
    unset_case_analysis [get_ports $::case_ports]
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 [get_ports $::case_ports]
    return $misses
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Nets on the pins of every cell that is new, resized or moved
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

proc route_details {report} {
    set_thread_count $::route_threads
    set guards [guard_hidden_contacts]
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc $report -verbose 1
    release_guards $guards
    set_thread_count $::threads
}

# ================================================================
# Rounds of repair
# ================================================================
# Each round times the extracted wires, repairs, and routes the
# touched nets again. Cells already placed are locked, so that only
# new and resized cells move in legalization. Buffers keep a slew
# margin, because their new wires are estimated until they are routed.
extract_corners route
report_corners "Routed"
set misses_before [limit_misses]
puts "ECO: $misses_before pins over a slew, capacitance or fanout limit"
set misses $misses_before

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set timing_met [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0}]
    if {$timing_met && ($misses == 0 || $round > 1)} break

    set before [cell_states]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    # Slew buffers go in once. Repeated on routed nets, the repair
    # strung buffers onto the last round's and lost 0.5 ns of setup.
    # Sign-off checks slew behind the ports held by case analysis too,
    # so those ports switch for the slew repair alone.
    global_route -start_incremental
    if {$round == 1} {
        unset_case_analysis [get_ports $case_ports]
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
        set_case_analysis 0 [get_ports $case_ports]
    }
    repair_timing -setup -setup_margin 0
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
    puts "ECO: round $round routes [llength $touched] nets again"
    global_route -end_incremental
    route_details $build/eco_drc.rpt

    # Rerouted long nets can break the antenna rule again
    set violations [check_antennas]
    if {$violations > 0} {
        puts "ECO: round $round repairs antennas on $violations nets"
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        connect_supplies
        detailed_placement
        route_details $build/eco_drc.rpt
    }

    extract_corners eco
    report_corners "ECO round $round"
    set misses [limit_misses]
    puts "ECO: round $round leaves $misses pins over a limit"
}

# ================================================================
# Reports
# ================================================================
report_corners "After ECO"
puts "ECO: $misses pins over a limit, against $misses_before before"

check_antennas -report_file $build/eco_antennas.rpt
unset_case_analysis [get_ports $case_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_limits.txt
set_case_analysis 0 [get_ports $case_ports]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $build/eco_hold_paths.txt
report_design_area

save_stage
