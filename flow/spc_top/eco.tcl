# ================================================================
# eco.tcl  Top slew and timing repair on the routed database
# ================================================================
source flow/setup.tcl
source flow/repair.tcl
source flow/spc_top/macros.tcl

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

# Pins whose slew at any corner is over the target, with the ports
# under case analysis switching
proc slow_pins {target} {
    unset_case_analysis [get_ports $::case_ports]
    set slow {}
    foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        set limit $target
        set name ""
        catch {set name [get_full_name [get_nets -of_objects $pin]]}
        if {[string match clknet_* $name]} {
            set limit [expr {min($target, $::eco_clock_slew_target)}]
        }
        if {$slew > $limit} {
            lappend slow $pin
        }
    }
    set_case_analysis 0 [get_ports $::case_ports]
    return $slow
}

# Routed wire of a net as a graph of points in um, with an edge for
# every segment. A path that starts inside another segment splits it.
proc wire_graph {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set edges {}
    set junctions {}
    set last ""
    # Decoder codes: 0 path, 1 to 3 junction, 4 to 7 point or via, 12 end
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            0 { set last "" }
            1 - 2 - 3 { set last [dict get $junctions [$decoder getJunctionValue]] }
            4 - 5 - 6 - 7 {
                lassign [$decoder getPoint] x y
                set point [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
                dict set junctions [$decoder getJunctionId] $point
                if {$last ne "" && $last ne $point} {
                    lappend edges [list $last $point]
                }
                set last $point
            }
        }
    }
    $decoder -delete

    set degree {}
    foreach edge $edges {
        foreach point $edge { dict incr degree $point }
    }
    foreach {point count} $degree {
        if {$count != 1} continue
        lassign $point px py
        set kept {}
        foreach edge $edges {
            lassign $edge a b
            lassign $a ax ay
            lassign $b bx by
            set inside [expr {($ax == $bx && $px == $ax && $py > min($ay, $by) && $py < max($ay, $by)) ||
                              ($ay == $by && $py == $ay && $px > min($ax, $bx) && $px < max($ax, $bx))}]
            if {$inside} {
                lappend kept [list $a $point] [list $point $b]
            } else {
                lappend kept $edge
            }
        }
        set edges $kept
    }

    set graph {}
    foreach edge $edges {
        lassign $edge a b
        set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        dict lappend graph $a [list $b $length]
        dict lappend graph $b [list $a $length]
    }
    return $graph
}

proc pin_place {term} {
    if {[$term getTypeName] eq "dbBTerm"} {
        lassign [$term getFirstPinLocation] found x y
    } else {
        lassign [$term getAvgXY] found x y
    }
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc nearest_point {graph x y} {
    set best ""
    foreach point [dict keys $graph] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Wire length from the driver to every point, and the point before each
proc wire_distances {graph source} {
    set distance [dict create $source 0.0]
    set parent   [dict create $source ""]
    set open     [list $source]
    while {[llength $open]} {
        set nearest [lindex [lsort -real -index 1 [lmap point $open { list $point [dict get $distance $point] }]] 0 0]
        set open [lsearch -all -inline -not -exact $open $nearest]
        foreach neighbour [dict get $graph $nearest] {
            lassign $neighbour point length
            set through [expr {[dict get $distance $nearest] + $length}]
            if {![dict exists $distance $point] || $through < [dict get $distance $point]} {
                if {![dict exists $distance $point]} { lappend open $point }
                dict set distance $point $through
                dict set parent $point $nearest
            }
        }
    }
    return [list $distance $parent]
}

# Place halfway along the routed wire to the farthest load, and the
# loads that lie beyond it
proc repeater_cut {net driver loads} {
    set graph [wire_graph $net]
    set source [nearest_point $graph {*}[pin_place $driver]]
    lassign [wire_distances $graph $source] distance parent

    set far ""
    set ends {}
    foreach load $loads {
        set point [nearest_point $graph {*}[pin_place $load]]
        if {![dict exists $distance $point]} {
            error "ECO: net [$net getName] has a load off its routed wire"
        }
        dict set ends $load $point
        if {$far eq "" || [dict get $distance $point] > [dict get $distance [dict get $ends $far]]} {
            set far $load
        }
    }

    set half [expr {[dict get $distance [dict get $ends $far]] / 2.0}]
    set child [dict get $ends $far]
    while {[dict get $distance [dict get $parent $child]] > $half} {
        set child [dict get $parent $child]
    }
    set above [dict get $parent $child]
    set share [expr {($half - [dict get $distance $above]) / ([dict get $distance $child] - [dict get $distance $above])}]
    lassign $above ax ay
    lassign $child cx cy
    set location [list [expr {$ax + $share * ($cx - $ax)}] [expr {$ay + $share * ($cy - $ay)}]]

    set beyond {}
    foreach {load point} $ends {
        while {$point ne "" && $point ne $child} {
            set point [dict get $parent $point]
        }
        if {$point eq $child} { lappend beyond $load }
    }
    return [list $location $beyond [expr {2.0 * $half}]]
}

# Sibling of a clock buffer beside it, on the same input net, which
# takes the given loads onto a net of its own
proc clone_clock_buffer {driver loads} {
    set block  [ord::get_db_block]
    set buffer [$driver getInst]
    set index 0
    while {[$block findInst eco_clone$index] ne "NULL"} { incr index }

    set clone [odb::dbInst_create $block [$buffer getMaster] eco_clone$index]
    set net [odb::dbNet_create $block eco_clone_net$index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$iterm eq $driver} {
            [$clone findITerm $pin] connect $net
        } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            [$clone findITerm $pin] connect [$iterm getNet]
        }
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }

    $clone setLocation {*}[$buffer getLocation]
    $clone setOrient [$buffer getOrient]
    $clone setPlacementStatus PLACED
    return $clone
}

# The SDC's port budgets count from the register nearest the mean clock
# arrival at every corner, which the SDC finds when it is read. Each
# extraction is therefore followed by the SDC, so that the register is
# found on the extracted clock wires, and by the parasitics again, which
# time the output loads that the SDC sets.
proc extract_and_budget {name} {
    extract_corners $name
    read_built_sdc
    foreach corner $::repair_corners {
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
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
extract_and_budget route
report_corners "Routed"
set misses_before [limit_misses]
set misses_start  $misses_before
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
    # Setup is repaired by sizing alone. With buffering, the repair
    # strung 349 buffers along the hit buffer read path of u_hit_buf3
    # on estimated wires, and the routed path lost 4.4 ns.
    repair_timing -setup -setup_margin 0 -skip_buffering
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

    extract_and_budget eco
    report_corners "ECO round $round"
    set misses [limit_misses]
    puts "ECO: round $round leaves $misses pins over a limit"
}

# ================================================================
# Repeaters on routed nets
# ================================================================
# The slew buffers above are sized on estimated wires, and the router
# can take a net from one SRAM gap to the next round the macro through
# the band, at three times the estimated length. Each such net gets a
# repeater halfway along its routed wire, driving the loads beyond
# that point, and only those nets are routed again. A clock net gets a
# clone of its buffer for those loads instead.
set slow [slow_pins $eco_slew_target]
puts "ECO: [llength $slow] pins over [format %.2f $eco_slew_target] ns"

for {set round 1} {$round <= $eco_repeater_rounds} {incr round} {
    set hold_short [expr {[worst_slack -min] < $eco_hold_margin}]
    if {![llength $slow] && !$hold_short} break

    set nets {}
    foreach pin $slow {
        set net [get_nets -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }

    set before [cell_states]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    set count 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "ECO: net $name over the slew target has no routed wire"
        }
        set driver ""
        set loads {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            if {[$term getIoType] eq "OUTPUT" && [$term getTypeName] eq "dbITerm"} {
                set driver $term
            } elseif {[$term getIoType] eq "INPUT" && [$term getTypeName] eq "dbBTerm"} {
                set driver $term
            } else {
                lappend loads $term
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            error "ECO: net $name has no driver or no load"
        }
        lassign [repeater_cut $net $driver $loads] location beyond length

        # A repeater on a clock net delays the registers beyond it by a
        # buffer and put the output port registers 0.85 ns off the mean
        # arrival. A clone of the tree buffer beside it splits the load
        # instead, so both groups keep the tree's latency. Placed out by
        # the far loads, the clone would hang the long wire on the input
        # net, whose driver is a smaller cell.
        if {[$net getSigType] eq "CLOCK"} {
            if {[$driver getTypeName] ne "dbITerm"} {
                error "ECO: clock net $name over the slew target is driven by a port"
            }
            # With every load beyond the cut, a clone would only move
            # the whole net to a copy of its driver. The driver is made
            # one size stronger instead, which speeds its far loads a
            # little, and its larger input is left to the net above.
            if {[llength $beyond] == [llength $loads]} {
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                # The tree builder also uses plain buffers and inverters
                if {![regexp {^(sky130_fd_sc_hd__(?:clkinv|clkbuf|inv|buf|bufinv)_)([0-9]+)$} $master -> family size]
                    || [[ord::get_db] findMaster $family[expr {2 * $size}]] eq "NULL"} {
                    # At its largest size the driver gets a clock buffer
                    # halfway along the wire. Every load lies beyond it, so
                    # the whole branch moves by one buffer and its own skew
                    # stays. At ss_n40C_1v60 the roots of clk and sc_clk,
                    # 1.0 mm and 1.3 mm long, were over the limit this way.
                    set load_pins [lmap term $loads {
                        expr {[$term getTypeName] eq "dbBTerm" ? [get_ports [$term getName]] : [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]}
                    }]
                    insert_buffer -buffer_cell $eco_clock_repeater -load_pins $load_pins -location $location \
                        -buffer_name eco_clock_repeater -net_name eco_clock_repeater_net
                    [[lindex $loads 0] getNet] setSigType CLOCK
                    puts [format "ECO: %s, %.0f um routed, all %d loads beyond the cut and %s at its largest size, clock repeater at %.1f %.1f" \
                              $name $length [llength $loads] $master {*}$location]
                    incr count
                    continue
                }
                set stronger $family[expr {2 * $size}]
                replace_cell [$inst getName] $stronger
                $inst setPlacementStatus PLACED
                puts [format "ECO: %s, %.0f um routed, all %d loads beyond the cut, %s from %s to %s" \
                          $name $length [llength $loads] [$inst getName] $master $stronger]
                incr count
                continue
            }
            set clone [clone_clock_buffer $driver $beyond]
            puts [format "ECO: %s, %.0f um routed, clone %s of %s for %d of %d loads" \
                      $name $length [$clone getName] [[$driver getInst] getName] [llength $beyond] [llength $loads]]
            incr count
            continue
        }

        set load_pins [lmap term $beyond {
            expr {[$term getTypeName] eq "dbBTerm" ? [get_ports [$term getName]] : [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]}
        }]
        insert_buffer -buffer_cell $eco_repeater -load_pins $load_pins -location $location \
            -buffer_name eco_repeater -net_name eco_repeater_net
        puts [format "ECO: %s, %.0f um routed, repeater at %.1f %.1f for %d of %d loads" \
                  $name $length {*}$location [llength $beyond] [llength $loads]]
        incr count
    }

    # A clone with a lighter load than the original moves its clock
    # edge a little, which can take hold margin from neighbouring branches
    if {$hold_short} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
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
    puts "ECO: repeater round $round adds $count repeaters and routes [llength $touched] nets again"
    global_route -end_incremental
    route_details $build/eco_drc.rpt

    set violations [check_antennas]
    if {$violations > 0} {
        puts "ECO: repeater round $round repairs antennas on $violations nets"
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        connect_supplies
        detailed_placement
        route_details $build/eco_drc.rpt
    }

    extract_and_budget eco
    report_corners "Repeater round $round"
    set slow [slow_pins $eco_slew_target]
    set misses [limit_misses]
    puts "ECO: repeater round $round leaves [llength $slow] pins over [format %.2f $eco_slew_target] ns and $misses over a limit"
}

# ================================================================
# Setup after the repeaters
# ================================================================
# A repeater halves a long wire, but the cells beyond it keep the size
# chosen for the estimated wire, and a weak one there can cost more
# than the repeater gains. The repair weighs such a step against its
# area and declines it, so the slowest stage of the worst path that has
# a stronger size in its family is sized up, one a round, on the
# extracted wires, and only the nets of the resized cells are routed
# again.
# Sizes that the repair may not use are skipped here too
set eco_barred [barred_cells]
proc stronger_size {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $master -> family size]} {
        return ""
    }
    foreach larger {2 3 4 6 8 12 16} {
        if {$larger > $size && "$family$larger" ni $::eco_barred && [[ord::get_db] findMaster $family$larger] ne "NULL"} {
            return $family$larger
        }
    }
    return ""
}

# The slowest stage with a stronger size on the worst path that still
# has one, among the worst paths of the design. At ss_n40C_1v60 the
# worst path ran out of cells to size at -0.044 ns while the next paths
# still had weak repeaters.
proc slowest_stage {tried} {
    foreach end [worst_paths] {
        set slowest ""
        set slowest_delay 0.0
        set previous ""
        foreach point [get_property $end points] {
            if {[catch {get_property $point pin} pin]} {
                set previous ""
                continue
            }
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]
                && [get_full_name [get_cells -of_objects $pin]] ni $tried
                && ![[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] isDoNotTouch]} {
                set cell [get_cells -of_objects $pin]
                set stronger [stronger_size [get_property $cell ref_name]]
                if {$stronger ne "" && $arrival - $previous > $slowest_delay} {
                    set slowest [list [get_full_name $cell] $stronger [get_property $end endpoint]]
                    set slowest_delay [expr {$arrival - $previous}]
                }
            }
            set previous $arrival
        }
        if {$slowest ne ""} {
            return $slowest
        }
    }
    return ""
}

proc worst_paths {} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count $::eco_sizing_paths -endpoint_path_count 1 -sort_by_slack] {
        if {[get_property $path slack] < $::eco_sizing_target} {
            lappend ends [list [get_property $path slack] $path]
        }
    }
    lmap entry [lsort -real -index 0 $ends] { lindex $entry 1 }
}

# Buffers on the worst path that drive only the next buffer. The
# routed repair buffers long nets along their estimated wires, and
# once routed such a buffer can drive a few um to the next one.
proc worst_path {} {
    set end ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
        if {$end eq "" || [get_property $path slack] < [get_property $end slack]} {
            set end $path
        }
    }
    return $end
}

proc is_buffer {cell} {
    regexp {__(buf|clkbuf)_[0-9]+$} [get_property $cell ref_name]
}

proc chained_buffers {tried} {
    set chained {}
    foreach point [get_property [worst_path] points] {
        if {[catch {get_property $point pin} pin]} continue
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {![is_buffer $cell] || [get_full_name $cell] in $tried} continue
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] != 1 || [get_property $loads is_port] || ![is_buffer [get_cells -of_objects $loads]]} continue
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {[llength $driver] == 1 && ![get_property $driver is_port] && [is_buffer [get_cells -of_objects $driver]]} {
            lappend chained [get_full_name $cell]
        }
    }
    return $chained
}

# Setup endpoints below the sizing target, worst first
proc setup_misses {} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $::eco_sizing_target -sort_by_slack] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return $ends
}

proc endpoint_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports $name]
    }
    return $pin
}

proc delay_cells_before {end} {
    set cells {}
    set path [lindex [find_timing_paths -to [endpoint_pin $end] -path_delay max -group_path_count 1] 0]
    foreach point [get_property $path points] {
        if {[catch {get_property $point pin} pin]} continue
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[string match *dly* [get_property $cell ref_name]]} {
            lappend cells [get_full_name $cell]
        }
    }
    return $cells
}

# A size that loads its driver more than it gains is taken back, and
# the cell is not tried again.
# scan_en is free in the flow's SDC, so that the shift paths get hold
# repair, but sign-off holds it low in func and times it at the shift
# period. It is held low while setup is sized, or the worst path would
# be one from scan_en at the functional period, which no check times.
set_case_analysis 0 [get_ports $scan_enable_port]
if {[worst_slack -max] < $eco_sizing_target} {
    set before [cell_states]

    # Hold repair placed its delay cells on estimated wires. On the
    # routed paths into the slice pins and the slice read data registers
    # such a cell can hold far more than the hold check needs and take
    # up to 0.9 ns of setup. Each delay cell on a path below the target
    # takes the size that gains the most setup at its endpoint while the
    # hold slack through it stays above the trade margin.
    set traded {}
    foreach end [setup_misses] {
        foreach name [delay_cells_before $end] {
            if {$name in $traded} continue
            lappend traded $name
            set master [[[$block findInst $name] getMaster] getName]
            set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            set best $master
            set best_setup [get_property [endpoint_pin $end] slack_max]
            set setup_before $best_setup
            foreach candidate $eco_delay_cells {
                if {$candidate eq $master || $candidate in $eco_barred} continue
                replace_cell $name $candidate
                set hold [get_property $output slack_min]
                set setup [get_property [endpoint_pin $end] slack_max]
                if {$hold >= $eco_delay_hold_margin && $setup > $best_setup + 0.001} {
                    set best $candidate
                    set best_setup $setup
                }
            }
            replace_cell $name $best
            if {$best ne $master} {
                puts [format "ECO: delay cell %s from %s to %s, %s setup %.3f to %.3f ns, hold %.3f ns" $name \
                          $master $best $end $setup_before $best_setup [get_property $output slack_min]]
            }
        }
    }

    # A chained buffer is taken out where that gains, else put back
    set tried {}
    for {set round 1} {$round <= $eco_sizing_rounds && [worst_slack -max] < $eco_sizing_target} {incr round} {
        set chained [chained_buffers $tried]
        if {![llength $chained]} break
        set name [lindex $chained 0]
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set location [list [microns $x] [microns $y]]
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set load [get_full_name [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
        set slack_before [worst_slack -max]
        remove_buffers $name
        set slack_after [worst_slack -max]
        if {$slack_after <= $slack_before} {
            insert_buffer -buffer_cell $master -load_pins [get_pins $load] -location $location \
                -buffer_name eco_chain -net_name eco_chain_net
            lappend tried $name
            puts [format "ECO: chained %s kept, taking it out gave setup %.3f ns" $name $slack_after]
            continue
        }
        puts [format "ECO: chained %s taken out, setup %.3f ns" $name $slack_after]
    }

    set tried {}
    for {set round 1} {$round <= $eco_sizing_rounds && [worst_slack -max] < $eco_sizing_target} {incr round} {
        set slowest [slowest_stage $tried]
        if {$slowest eq ""} {
            puts "ECO: no untried cell on the worst path has a stronger size"
            break
        }
        lassign $slowest cell_name stronger end_pin
        set master [[[$block findInst $cell_name] getMaster] getName]
        set slack_before [worst_slack -max]
        set end_before [get_property $end_pin slack_max]
        # The steps below hold to the count of the last round as well
        set misses_before [limit_misses]
        replace_cell $cell_name $stronger
        set slack_after [worst_slack -max]
        set end_after [get_property $end_pin slack_max]
        # A larger input can pass its driver's slew limit, as an xor2_2
        # did at ss_n40C_1v60
        if {$end_after <= $end_before || $slack_after < $slack_before || [limit_misses] > $misses_before} {
            replace_cell $cell_name $master
            lappend tried $cell_name
            puts [format "ECO: %s kept at %s, %s gave setup %.3f ns at %s" $cell_name $master $stronger $end_after [get_full_name $end_pin]]
            continue
        }
        puts [format "ECO: %s from %s to %s, setup %.3f ns at %s, worst %.3f ns" $cell_name $master $stronger $end_after [get_full_name $end_pin] $slack_after]
    }

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
            && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    # The repair pads every endpoint that it finds narrow, the traded
    # ones too, so it runs only where hold is missed
    unset_case_analysis [get_ports $scan_enable_port]
    global_route -start_incremental
    if {[worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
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
    puts "ECO: setup sizing routes [llength $touched] nets again"
    global_route -end_incremental
    route_details $build/eco_drc.rpt

    set violations [check_antennas]
    if {$violations > 0} {
        puts "ECO: setup sizing repairs antennas on $violations nets"
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        connect_supplies
        detailed_placement
        route_details $build/eco_drc.rpt
    }

    extract_and_budget eco
    report_corners "Setup sizing"
} else {
    unset_case_analysis [get_ports $scan_enable_port]
}

# ================================================================
# Slice clock pins
# ================================================================
# The clones above take load off trunk buffers, and the routed trunk
# reads slower than the tree's estimates, so the slice clock pins drift
# apart. The earliest pin gets a weaker leaf driver, or a clock buffer
# ahead of it when its driver has other loads or no weaker size, until
# the pins lie within the slice budget less a margin.
proc slice_spread {} {
    set arrivals {}
    foreach name $::slice_row {
        lappend arrivals $name [get_property [get_pins $name/clk] arrival_max_rise]
    }
    set times [dict values $arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    return [list $spread [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]]
}

proc slice_latest {} {
    set arrivals {}
    foreach name $::slice_row {
        lappend arrivals $name [get_property [get_pins $name/clk] arrival_max_rise]
    }
    return [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
}

# A slow edge at a slice clock pin delays the slice's own tree beyond
# what its timing view gives at the pin, so the slice registers run
# late against the top and the slice's input budgets are missed. A
# clkbuf_1 left 0.42 ns at u_slice3 and 0.11 ns of early input there.
# The pins are held to the tree's own sink slew.
proc slice_clock_slew {} {
    set worst 0.0
    foreach name $::slice_row {
        set worst [expr {max($worst, [get_property [get_pins $name/clk] slew_max_rise])}]
    }
    return $worst
}

# Sizes of a cell's own family, by drive, that leave the pin spread
# smallest within the slew limit; the cell is left at the best of them
# At ss_n40C_1v60 the tree's own edges at the slice pins are already
# slower than the sink slew that it was built for at ss_100C_1v60, so a
# size may keep the worst slice pin slew as it stands.
proc best_size {inst sizes} {
    set best [[$inst getMaster] getName]
    set best_spread [lindex [slice_spread] 0]
    set slew_limit [expr {max($::cts_max_sink_slew, [slice_clock_slew])}]
    foreach master $sizes {
        replace_cell [$inst getName] $master
        set spread [lindex [slice_spread] 0]
        if {$spread < $best_spread - 0.001 && [slice_clock_slew] <= $slew_limit} {
            set best $master
            set best_spread $spread
        }
    }
    replace_cell [$inst getName] $best
    return $best
}

proc family_sizes {master {side weaker}} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z]+)_([0-9]+)$} $master -> family size]} {
        return {}
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach cell [$lib getMasters] {
            if {[regexp "^${family}_(\[0-9\]+)\$" [$cell getName] -> drive]
                && (($side eq "weaker" && $drive <= $size) || ($side eq "stronger" && $drive >= $size))} {
                lappend sizes [$cell getName]
            }
        }
    }
    return [lsort -unique $sizes]
}

lassign [slice_spread] spread earliest
puts [format "ECO: slice clock pins lie %.3f ns apart, earliest %s" $spread $earliest]
for {set round 1} {$round <= $eco_balance_rounds} {incr round} {
    if {$spread <= $slice_clock_skew - $eco_skew_margin} break

    set before [cell_states]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental

    set pin    [[$block findInst $earliest] findITerm clk]
    set net    [$pin getNet]
    set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
    set sizes  [family_sizes [[$driver getMaster] getName]]
    if {[llength [$net getITerms]] == 2 && [llength $sizes] > 1} {
        set master [best_size $driver $sizes]
        $driver setPlacementStatus PLACED
        puts "ECO: $earliest/clk driver [$driver getName] at $master"
    }

    # The latest slice's driver, where it drives that pin alone, may
    # take a stronger size instead
    set latest [slice_latest]
    set late_net [[[$block findInst $latest] findITerm clk] getNet]
    if {[llength [$late_net getITerms]] == 2} {
        set late_driver [lindex [lmap term [$late_net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
        set sizes [family_sizes [[$late_driver getMaster] getName] stronger]
        if {[llength $sizes] > 1} {
            set master [best_size $late_driver $sizes]
            $late_driver setPlacementStatus PLACED
            puts "ECO: $latest/clk driver [$late_driver getName] at $master"
        }
    }

    # A driver of this pin alone gets the buffer at its input, so that
    # it keeps the edge at the pin sharp
    lassign [slice_spread] spread next
    if {$next eq $earliest && $spread > $slice_clock_skew - $eco_skew_margin} {
        # A buffer on a shared net goes just below the slice pin, where it
        # adds the least delay, since the smallest steps are needed cold
        set loads [get_pins $earliest/clk]
        set pin_box [$pin getBBox]
        set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] \
                           [expr {[$pin_box yMin] / 1000.0 - $macro_halo - $row_height}]]
        if {[llength [$net getITerms]] == 2} {
            set loads [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"]
            set location [lmap value [$driver getLocation] { expr {$value / 1000.0} }]
        }
        insert_buffer -buffer_cell [lindex $eco_skew_buffers end] -load_pins $loads \
            -location $location -buffer_name eco_skew -net_name eco_skew_net
        set added [lindex [lsort -dictionary [lmap inst [$block getInsts] { expr {[string match eco_skew* [$inst getName]] ? [$inst getName] : [continue]} }]] end]
        set master [best_size [$block findInst $added] $eco_skew_buffers]
        # At ss_n40C_1v60 even the smallest buffer can move the pin past
        # the others, and the rounds then swung between 0.15 and 0.28 ns
        if {[lindex [slice_spread] 0] >= $spread} {
            remove_buffers $added
            puts "ECO: $earliest/clk left without a buffer, none brings the pins closer"
        } else {
            puts "ECO: $earliest/clk behind $added, $master"
        }
    }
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
    global_route -end_incremental
    route_details $build/eco_drc.rpt
    if {[check_antennas] > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        connect_supplies
        detailed_placement
        route_details $build/eco_drc.rpt
    }

    extract_and_budget eco
    lassign [slice_spread] spread earliest
    puts [format "ECO: balance round %d routes %d nets again, slice clock pins %.3f ns apart" $round [llength $touched] $spread]
    if {![llength $touched]} break
}
set misses [limit_misses]

# ================================================================
# SRAM clock pins
# ================================================================
# The tree builder takes the hit buffers' clock inverters for its own
# cells and swaps them for the smallest inverter, so a pin far from its
# leaf can lie late. Each SRAM clock pin beyond the target from the
# register mean has its driving inverter set to the size that brings it
# nearest the mean. A pin behind an odd number of inverters samples at
# the falling edge of clk and is compared half a period later.
proc inversions {pin} {
    set count 0
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return $count
        }
        incr count [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_inverter]
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
}

# The late arrival of the rising edge at a clock pin at one corner, as
# the clock report takes it, one corner a session. A pin behind an odd
# number of inverters rises with the falling edge of clk.
proc corner_arrival {pin corner inverted} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set head [expr {$inverted ? "(clk v) r " : "(clk ^) r "}]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "eco: unread arrival of [get_full_name $pin] at $corner: $text"
    }
    return $late
}

# The mean of the registers of clk alone at each repair corner, as the
# clock report takes it. With the sc_clk registers in, it lay 0.08 ns
# early.
proc register_mean {} {
    set means {}
    foreach corner $::repair_corners {
        set times {}
        foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
            if {[get_property [get_cells -of_objects $pin] is_memory]} continue
            lappend times [corner_arrival $pin $corner 0]
        }
        dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# The mean of the largest arrivals over the corners, against which the
# port registers' leaves are balanced below
proc register_mean_max {} {
    set times {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) < 1e6} {
            lappend times $arrival
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The offset of an SRAM clock pin from the register mean at the corner
# where it lies farthest, with its sign, since the clock report holds
# the pin to its target at each corner
proc sram_offset {pin mean} {
    set inverted [expr {[inversions $pin] % 2}]
    set worst 0.0
    foreach corner $::repair_corners {
        set arrival [corner_arrival $pin $corner $inverted]
        if {$inverted} {
            set arrival [expr {$arrival - [get_property [get_clocks clk] period] / 2}]
        }
        set offset [expr {$arrival - [dict get $mean $corner]}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

# The clock pins that a size drives keep the tree's slew target at
# every corner. A delay cell as the leaf of u_hit_buf1's clock inverter
# gave it 0.51 ns at ss_n40C_1v60.
proc clock_edges_sharp {pins} {
    foreach pin $pins {
        if {[get_property $pin slew_max_rise] > $::eco_clock_slew_target || [get_property $pin slew_max_fall] > $::eco_clock_slew_target} {
            return 0
        }
    }
    return 1
}

# An early pin of a table, whose clock comes from a tree leaf with no
# inverter of its own, gets a clock buffer just ahead of it, of the size
# that brings it nearest the register mean. At ss_n40C_1v60 the leaf of
# the bend table's port 1 left it 0.41 ns early. An early hit buffer pin
# that no size of its inverter or leaf brings within the target gets the
# buffer ahead of its inverter instead (load).
proc delay_sram_pin {pin mean {load ""}} {
    if {$load eq ""} {
        set load $pin
    }
    set before [sram_offset $pin $mean]
    set misses [limit_misses]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
    set box  [[$inst findITerm [get_property $load lib_pin_name]] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    insert_buffer -buffer_cell [lindex $::eco_port_delay_buffers 0] -load_pins $load -location $location \
        -buffer_name eco_sram_delay -net_name eco_sram_delay_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
    set best ""
    set best_offset $before
    foreach master $::eco_port_delay_buffers {
        replace_cell [get_full_name $buffer] $master
        set offset [sram_offset $pin $mean]
        if {abs($offset) < abs($best_offset) - 0.001 && [limit_misses] <= $misses && [clock_edges_sharp [list $pin]]} {
            set best $master
            set best_offset $offset
        }
    }
    if {$best eq ""} {
        remove_buffers [get_full_name $buffer]
        puts [format "ECO: %s left %+.3f ns from the register mean, no clock buffer brings it nearer" [get_full_name $pin] $before]
        return
    }
    replace_cell [get_full_name $buffer] $best
    puts [format "ECO: %s behind %s %s, %+.3f ns from the register mean" [get_full_name $pin] [get_full_name $buffer] $best $best_offset]
}

# A late pin of a table gets a driver of its own, a copy of its leaf
# beside it, at the size that brings it nearest the register mean. At
# ss_100C_1v60 the offset table's port 1 stood 0.33 ns late on a leaf
# shared with registers.
proc speed_sram_pin {pin mean} {
    set block  [ord::get_db_block]
    set before [sram_offset $pin $mean]
    set misses [limit_misses]
    set inst   [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set term   [$inst findITerm [get_property $pin lib_pin_name]]
    set driver ""
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "" || [llength [[$term getNet] getITerms]] > 2} {
        set driver [[clone_clock_buffer $driver [list $term]] findITerm [[$driver getMTerm] getName]]
    }
    set cell   [$driver getInst]
    set best   [[$cell getMaster] getName]
    set best_offset [sram_offset $pin $mean]
    foreach master [family_sizes [[$cell getMaster] getName] stronger] {
        replace_cell [$cell getName] $master
        set offset [sram_offset $pin $mean]
        if {abs($offset) < abs($best_offset) - 0.001 && [limit_misses] <= $misses && [clock_edges_sharp [list $pin]]} {
            set best $master
            set best_offset $offset
        }
    }
    replace_cell [$cell getName] $best
    $cell setPlacementStatus PLACED
    puts [format "ECO: %s driver %s at %s, %+.3f ns from the register mean, was %+.3f ns" \
              [get_full_name $pin] [$cell getName] $best $best_offset $before]
}

set mean [register_mean]
set late {}
foreach name $sram_row {
    foreach pin [get_pins ${name}*/clk*] {
        set offset [sram_offset $pin $mean]
        if {abs($offset) > $eco_sram_clock_target} {
            lappend late $pin
        }
        puts [format "ECO: %s lies %+.3f ns from the register mean" [get_full_name $pin] $offset]
    }
}
if {[llength $late]} {
    set before [cell_states]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    foreach pin $late {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {![get_property [get_lib_cells -of_objects $driver] is_inverter]} {
            if {[sram_offset $pin $mean] < 0} {
                delay_sram_pin $pin $mean
            } else {
                speed_sram_pin $pin $mean
            }
            continue
        }
        set best [get_property $driver ref_name]
        set best_offset [sram_offset $pin $mean]
        set driver_input [get_pins -of_objects $driver -filter "direction == input"]
        foreach master $eco_clock_inverters {
            replace_cell [get_full_name $driver] $master
            set offset [sram_offset $pin $mean]
            if {abs($offset) < abs($best_offset) - 0.001 && [clock_edges_sharp [list $pin $driver_input]]} {
                set best $master
                set best_offset $offset
            }
        }
        replace_cell [get_full_name $driver] $best
        [$block findInst [get_full_name $driver]] setPlacementStatus PLACED
        puts [format "ECO: %s driver %s at %s, %+.3f ns from the register mean" [get_full_name $pin] [get_full_name $driver] $best $best_offset]

        # A leaf buffer that drives the inverter alone is sized likewise
        set input [get_pins -of_objects $driver -filter "direction == input"]
        set leaf_net [get_nets -of_objects $input]
        set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
        if {[llength [get_pins -of_objects $leaf_net -filter "direction == input"]] != 1
            || ![get_property [get_lib_cells -of_objects $leaf] is_buffer]} {
            if {$best_offset < -$eco_sram_clock_target} {
                delay_sram_pin $pin $mean $input
            }
            continue
        }
        set best [get_property $leaf ref_name]
        set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
        foreach master $eco_clock_leaf_buffers {
            replace_cell [get_full_name $leaf] $master
            set offset [sram_offset $pin $mean]
            if {abs($offset) < abs($best_offset) - 0.001 && [clock_edges_sharp [list $pin $input $leaf_input]]} {
                set best $master
                set best_offset $offset
            }
        }
        replace_cell [get_full_name $leaf] $best
        [$block findInst [get_full_name $leaf]] setPlacementStatus PLACED
        puts [format "ECO: %s leaf %s at %s, %+.3f ns from the register mean" [get_full_name $pin] [get_full_name $leaf] $best $best_offset]
        if {$best_offset < -$eco_sram_clock_target} {
            delay_sram_pin $pin $mean $input
        }
    }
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
    global_route -end_incremental
    route_details $build/eco_drc.rpt
    extract_and_budget eco
    puts "ECO: [llength $late] SRAM clock pins beyond [format %.2f $eco_sram_clock_target] ns, [llength $touched] nets routed again"
}

# ================================================================
# Clock pins left beyond the targets
# ================================================================
# Sizing the inverter and its leaf cannot bring an SRAM pin forward
# whose branch the tree builder made of clkbuf_1 cells, which feed
# those inverters alone. Each buffer of that branch, from the pin up,
# takes the size that brings the pin nearest the register mean. A leaf
# left shallow, a buffer or an inverter of a gated branch, puts its port
# registers early, against port budgets that count from the mean, so a
# clock buffer goes ahead of such a leaf, sized likewise. No size may add a pin over a slew or load limit.
proc clock_driver {pin} {
    get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc port_registers {} {
    set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $sources ? [continue] : $port}}]
    set cells [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set cells [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100 -unique_paths_to_endpoint] {
        dict set cells [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]] 1
    }
    set registers {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $cells [get_full_name $cell]] && ![get_property $cell is_memory]
            && ![string match u_slice* [get_full_name $cell]]} {
            lappend registers $pin
        }
    }
    return $registers
}

proc leaf_spread {pins mean} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $mean))}]
    }
    return $worst
}

set mean [register_mean]
set port_mean [register_mean_max]
set before [cell_states]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# Clock buffers that feed SRAM clock inverters alone, from the pin up
proc sram_branch {pin} {
    set branch {}
    set cell [clock_driver $pin]
    while 1 {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set driver [clock_driver $input]
        if {![llength $driver] || ![get_property [get_lib_cells -of_objects $driver] is_buffer]} break
        set output [get_pins -of_objects $driver -filter "direction == output"]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            if {[get_full_name $load_cell] in $branch || [get_full_name $load_cell] eq [get_full_name $cell]} continue
            if {![get_property [get_lib_cells -of_objects $load_cell] is_inverter]} {
                return $branch
            }
            set inverter_output [get_pins -of_objects $load_cell -filter "direction == output"]
            set fed [get_pins -of_objects [get_nets -of_objects $inverter_output] -filter "direction == input"]
            if {[llength $fed] != 1 || ![get_property [get_cells -of_objects $fed] is_memory]} {
                return $branch
            }
        }
        lappend branch [get_full_name $driver]
        set cell $driver
    }
    return $branch
}

set sram_pins [concat {*}[lmap name $sram_row {get_pins ${name}*/clk*}]]
proc sram_worst {mean} {
    set worst 0.0
    foreach pin $::sram_pins {
        set worst [expr {max($worst, abs([sram_offset $pin $mean]))}]
    }
    return $worst
}

foreach name $sram_row {
    foreach pin [get_pins ${name}*/clk*] {
        set offset [sram_offset $pin $mean]
        if {$offset <= $eco_sram_clock_target} continue
        foreach buffer [sram_branch $pin] {
            set best [get_property [get_cells $buffer] ref_name]
            set best_offset [sram_offset $pin $mean]
            set worst_before [sram_worst $mean]
            set misses_before [limit_misses]
            foreach master $eco_clock_branch_buffers {
                replace_cell $buffer $master
                set trial [sram_offset $pin $mean]
                if {abs($trial) < abs($best_offset) - 0.001 && [sram_worst $mean] <= max($worst_before, abs($trial))
                    && [limit_misses] <= $misses_before} {
                    set best $master
                    set best_offset $trial
                }
            }
            replace_cell $buffer $best
            [$block findInst $buffer] setPlacementStatus PLACED
            puts [format "ECO: %s branch buffer %s at %s, %+.3f ns from the register mean, was %+.3f ns" \
                      [get_full_name $pin] $buffer $best $best_offset $offset]
            if {$best_offset <= $eco_sram_clock_target} break
        }

        # A stage of the branch is taken out where sizing fell short
        foreach buffer [sram_branch $pin] {
            set offset_before [sram_offset $pin $mean]
            if {$offset_before <= $eco_sram_clock_target} break
            set master [get_property [get_cells $buffer] ref_name]
            set location [lmap value [[$block findInst $buffer] getLocation] { expr {$value / 1000.0} }]
            set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
            set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            set worst_before [sram_worst $mean]
            set misses_before [limit_misses]
            remove_buffers $buffer
            set trial [sram_offset $pin $mean]
            if {$trial < $offset_before - 0.001 && abs($trial) < $offset_before
                && [sram_worst $mean] <= max($worst_before, abs($trial)) && [limit_misses] <= $misses_before} {
                puts [format "ECO: %s branch buffer %s taken out, %+.3f ns from the register mean, was %+.3f ns" \
                          [get_full_name $pin] $buffer $trial $offset_before]
                continue
            }
            insert_buffer -buffer_cell $master -load_pins $loads -location $location \
                -buffer_name eco_branch -net_name eco_branch_net
            puts [format "ECO: %s branch buffer %s kept, taking it out gave %+.3f ns" [get_full_name $pin] $buffer $trial]
        }
    }
}

set leaves [dict create]
set port_pins [port_registers]
foreach pin $port_pins {
    if {abs([get_property $pin arrival_max_rise] - $port_mean) > $eco_sram_clock_target} {
        dict lappend leaves [get_full_name [clock_driver $pin]] $pin
    }
}
dict for {leaf_name pins} $leaves {
    set leaf [get_cells $leaf_name]
    set leaf_master [get_lib_cells -of_objects $leaf]
    if {![get_property $leaf_master is_buffer] && ![get_property $leaf_master is_inverter]} continue
    set spread_before [leaf_spread $pins $port_mean]
    set early [expr {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] < $port_mean}]
    # A late leaf takes the stronger size that brings its registers
    # nearest the mean. At ss_n40C_1v60 the leaf of the stub output
    # registers left them 0.41 ns late.
    if {!$early} {
        set misses_before [limit_misses]
        set best [get_property $leaf_master name]
        set best_spread $spread_before
        set master $best
        while {[set master [stronger_size $master]] ne ""} {
            replace_cell $leaf_name $master
            set leaf_worst [leaf_spread $pins $port_mean]
            if {$leaf_worst < $best_spread - 0.001 && [limit_misses] <= $misses_before} {
                set best $master
                set best_spread $leaf_worst
            }
        }
        replace_cell $leaf_name $best
        [$block findInst $leaf_name] setPlacementStatus PLACED
        puts [format "ECO: late leaf %s of %d port registers at %s, worst %.3f ns from the register mean, was %.3f ns" \
                  $leaf_name [llength $pins] $best $best_spread $spread_before]
        continue
    }
    set input [get_pins -of_objects $leaf -filter "direction == input"]
    set misses_before [limit_misses]
    set location [lmap value [[$block findInst $leaf_name] getLocation] { expr {$value / 1000.0} }]
    insert_buffer -buffer_cell [lindex $eco_port_delay_buffers 0] -load_pins $input -location $location \
        -buffer_name eco_port_delay -net_name eco_port_delay_net
    set added [get_full_name [clock_driver $input]]
    set best ""
    set best_spread $spread_before
    foreach master $eco_port_delay_buffers {
        replace_cell $added $master
        set leaf_worst [leaf_spread $pins $port_mean]
        if {$leaf_worst < $best_spread - 0.001 && [limit_misses] <= $misses_before} {
            set best $master
            set best_spread $leaf_worst
        }
    }
    if {$best eq ""} {
        remove_buffers $added
        puts [format "ECO: leaf %s of %d port registers left, worst %.3f ns from the register mean" \
                  $leaf_name [llength $pins] $spread_before]
        continue
    }
    replace_cell $added $best
    puts [format "ECO: leaf %s of %d port registers behind %s at %s, worst %.3f ns from the register mean, was %.3f ns" \
              $leaf_name [llength $pins] $added $best $best_spread $spread_before]
}

# Buffers above late leaves
# A leaf at its largest size cannot bring its registers in when the
# branch above it is slow; at ss_n40C_1v60 a buf_2 two levels up left
# the stub output registers 0.39 ns late. The buffers up to five levels
# above each late leaf take the stronger size that brings the latest
# port registers nearest the mean, keeping the earliest, the SRAM pins,
# the slice clock pins and the limits as they are.
proc latest_port {pins mean} {
    set worst -1e9
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin arrival_max_rise] - $mean)}]
    }
    return $worst
}

set ancestors {}
foreach pin $port_pins {
    if {[get_property $pin arrival_max_rise] - $port_mean <= $eco_sram_clock_target} continue
    set cell [clock_driver $pin]
    for {set up 0} {$up < 5} {incr up} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} break
        set cell [clock_driver $input]
        if {![llength $cell] || ![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
        if {[get_full_name $cell] ni $ancestors} {
            lappend ancestors [get_full_name $cell]
        }
    }
}
foreach name $ancestors {
    set late_before [latest_port $port_pins $port_mean]
    set spread_before [leaf_spread $port_pins $port_mean]
    set sram_before [sram_worst $mean]
    set slices_before [lindex [slice_spread] 0]
    set misses_before [limit_misses]
    set best [get_property [get_cells $name] ref_name]
    set best_late $late_before
    set master $best
    while {[set master [stronger_size $master]] ne ""} {
        replace_cell $name $master
        set late [latest_port $port_pins $port_mean]
        if {$late < $best_late - 0.001 && [leaf_spread $port_pins $port_mean] <= max($spread_before, $eco_sram_clock_target)
            && [sram_worst $mean] <= max($sram_before, $eco_sram_clock_target)
            && [lindex [slice_spread] 0] <= max($slices_before, $slice_clock_skew - $eco_skew_margin)
            && [limit_misses] <= $misses_before} {
            set best $master
            set best_late $late
        }
    }
    replace_cell $name $best
    [$block findInst $name] setPlacementStatus PLACED
    if {$best_late < $late_before} {
        puts [format "ECO: branch buffer %s at %s, latest port register %+.3f ns from the register mean, was %+.3f ns" \
                  $name $best $best_late $late_before]
    }
}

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
global_route -end_incremental
route_details $build/eco_drc.rpt
extract_and_budget eco
puts "ECO: clock pins beyond the targets, [llength $touched] nets routed again"
set misses [limit_misses]

# ================================================================
# Reset bypass in shift
# ================================================================
# In shift the reset pin reaches the slices through the test mux of
# the reset synchronizer, a path that only the shift constraints time
# and that the flow leaves alone. The slices assume it 0.95 ns after
# their register mean at the earliest, which the bare path missed by
# 0.13 ns at ff_n40C_1v95. Delay cells on the mux's pin input hold it
# there without touching the functional reset. They go in last, on
# the routed database, so that the stages before stay as they were.
proc driving_cell {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

# Repair may put inverter pairs as well as buffers on the reset net
proc is_repeater {cell} {
    set master [get_lib_cells -of_objects $cell]
    expr {[get_property $master is_buffer] || [get_property $master is_inverter]}
}

proc reaches_port {pin port} {
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]] && [get_full_name [get_ports -of_objects $net]] eq $port} {
            return 1
        }
        set cell [driving_cell $pin]
        if {$cell eq "" || ![is_repeater $cell]} {
            return 0
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
}

set cell [driving_cell [get_pins [lindex $slice_row 0]/rst_n]]
while {$cell ne "" && [is_repeater $cell]} {
    set cell [driving_cell [get_pins -of_objects $cell -filter "direction == input"]]
}
if {$cell eq "" || ![string match *__mux2_* [get_property $cell ref_name]]} {
    error "eco: no test mux ahead of the slice reset pins"
}
set bypass {}
foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[reaches_port $pin rst_n]} {
        lappend bypass $pin
    }
}
if {[llength $bypass] != 1} {
    error "eco: [llength $bypass] inputs of [get_full_name $cell] come from the rst_n pin, not one"
}
set before [cell_states]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
for {set count 0} {$count < $shift_reset_delays} {incr count} {
    insert_buffer -buffer_cell $shift_reset_delay_cell -load_pins $bypass \
        -buffer_name shift_reset_delay -net_name shift_reset_delay_net
}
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
global_route -end_incremental
route_details $build/eco_drc.rpt
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    connect_supplies
    detailed_placement
    route_details $build/eco_drc.rpt
}
extract_and_budget eco
puts "ECO: $shift_reset_delays delay cells on [get_full_name $bypass], [llength $touched] nets routed again"

# ================================================================
# Cells beyond the tap rule
# ================================================================
# A row that starts at a macro's halo can begin farther from a tap than
# the rule's 15 um, where its own row and the row that shares its N-well
# have their first taps late. Repair left a buffer at such a row end
# above the tables 16.56 um from its tap. Each such cell moves along its
# row to half the tap distance from the tap, which leaves legalization
# room, and its nets are routed again. Taps added at the row ends
# instead changed the placement, and the routed top lost 2.3 ns of setup.
proc tap_reach_misses {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set reach  [expr {round($::tap_distance * $dbu)}]
    set taps   [dict create]
    set rows   [dict create]
    foreach row [$block getRows] {
        dict set rows [[$row getBBox] yMin] [$row getOrient]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::tap_cell} {
            lassign [$inst getLocation] x y
            dict lappend taps $y $x
        }
    }
    set row_height [expr {round($::row_height * $dbu)}]
    set misses {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::tap_cell || [$master getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        if {![dict exists $rows $y]} continue
        set partner [expr {[dict get $rows $y] eq "MX" ? $y - $row_height : $y + $row_height}]
        set nearest ""
        foreach line [list $y $partner] {
            if {![dict exists $taps $line]} continue
            foreach tap [dict get $taps $line] {
                set distance [expr {abs($tap - $x)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $tap]
                }
            }
        }
        if {$nearest ne "" && [lindex $nearest 0] > $reach} {
            lappend misses [list $inst [lindex $nearest 1]]
        }
    }
    return $misses
}

set far_cells [tap_reach_misses]
if {[llength $far_cells]} {
    set before [cell_states]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    set reach [expr {round($tap_distance * [$block getDbUnitsPerMicron])}]
    set site  [expr {round($site_width * [$block getDbUnitsPerMicron])}]
    foreach miss $far_cells {
        lassign $miss inst tap
        lassign [$inst getLocation] x y
        set target [expr {$x < $tap ? $tap - $reach / 2 : $tap + $reach / 2}]
        set target [expr {$target - $target % $site}]
        $inst setPlacementStatus PLACED
        $inst setLocation $target $y
        puts [format "ECO: %s moved from %.2f to %.2f um, within reach of the tap at %.2f um" \
                  [$inst getName] [expr {$x / 1000.0}] [expr {$target / 1000.0}] [expr {$tap / 1000.0}]]
    }
    connect_supplies
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    set touched [changed_nets $before]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_details $build/eco_drc.rpt
    extract_and_budget eco
    puts "ECO: [llength $far_cells] cells moved within reach of a tap, [llength $touched] nets routed again"
    set left [tap_reach_misses]
    if {[llength $left]} {
        error "eco: [llength $left] cells still beyond the tap distance, such as [[lindex $left 0 0] getName]"
    }
}

# ================================================================
# Hold at the slice inputs
# ================================================================
# The slice budget views put the slice registers at the pin arrival
# plus the view's own tree path. At ss_100C_1v60 the registers of the
# routed slice, timed flat, lie up to 0.11 ns later, and the balancing
# above moves the slice pins after the hold repair, as the clock pin
# steps move port registers. The slice clock pins take that much more
# hold uncertainty, and every other clock pin the repair's own margin,
# for one more repair, whose margin just under zero keeps it from
# padding endpoints that already meet. The slice clock pins carry the
# SDC's setup uncertainty in a statement of their own beside their hold
# value, as the SDC's macro clock pins do.
set slice_clock_pins [get_pins [lmap name $slice_row {string cat $name/clk}]]
set_clock_uncertainty -hold [expr {0.05 + $eco_hold_margin}] [all_clocks]
set_clock_uncertainty -setup 0.37 $slice_clock_pins
set_clock_uncertainty -hold [expr {0.05 + $slice_hold_margin}] $slice_clock_pins
if {[worst_slack -min] < 0} {
    set before [cell_states]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin -0.001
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
    global_route -end_incremental
    route_details $build/eco_drc.rpt
    if {[check_antennas] > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        connect_supplies
        detailed_placement
        route_details $build/eco_drc.rpt
    }
    extract_and_budget eco
    puts [format "ECO: hold with %.2f ns more margin at the slices, %d nets routed again" \
              $slice_hold_margin [llength $touched]]
}
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.37 $slice_clock_pins
set_clock_uncertainty -hold 0.05 $slice_clock_pins

# ================================================================
# Reports
# ================================================================
report_corners "After ECO"
puts "ECO: $misses pins over a limit, against $misses_start before"

check_antennas -report_file $build/eco_antennas.rpt
unset_case_analysis [get_ports $case_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_limits.txt
set_case_analysis 0 [get_ports $case_ports]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $build/eco_hold_paths.txt
report_design_area

if {$spread > $slice_clock_skew} {
    error [format "eco: slice clock pins lie %.3f ns apart, over %.3f ns" $spread $slice_clock_skew]
}

save_stage
