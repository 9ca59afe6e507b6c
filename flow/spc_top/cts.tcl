# ================================================================
# cts.tcl  Top clock tree, slice and SRAM latency, repair
# ================================================================
source flow/setup.tcl
source flow/repair.tcl

open_stage scan_stitch
read_repair_corners
read_sdc constraints/$level.sdc
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# ================================================================
# Cluster port buffers
# ================================================================
# Each cluster port buffer stands above its port and slice pin. Timing
# repair and the legalizer moved them 150 to 300 um along the port
# band, away from the die centre, and the cluster wires then ran along
# the band and overflowed it above the slices. They are held in place.
set port_buffers {}
foreach port [get_ports {clu*}] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] cluster port buffers held"

# ================================================================
# Clock tree
# ================================================================
# The slices' routed views give their own insertion delay, so the tree
# clocks their pins that much ahead of the top's registers. The SRAMs
# have none and are balanced with the registers.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew \
    -sink_clustering_size $cts_cluster_size

# A leaf buffer that the tree builder placed away from its one register
# left it 500 um of clock wire and 163 ps of slew at typical. Such a
# buffer is moved to its register, so the long wire comes before it.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [llength $sinks] != 1 || ![string match clkbuf_leaf* [$driver getName]]} continue
    set sink [lindex $sinks 0]
    if {[[$sink getMaster] isBlock]} continue
    lassign [$driver getLocation] x0 y0
    lassign [$sink getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $cts_max_wire * [[$block getTech] getDbUnitsPerMicron]} {
        $driver setLocation $x1 $y1
        incr moved
    }
}
puts "cts: $moved leaf buffers moved to their lone register"
connect_supplies
detailed_placement

# ================================================================
# Slice registers against the top's registers
# ================================================================
# The slice and top budgets count from their own register means, so
# the slice registers, at their pin's arrival plus the view's clock
# tree path, are brought to the top's register mean within the level
# target (specification, section 6.4). The tree builder left them up
# to 0.3 ns early, and repair then rebuilt the cluster paths in the
# port band. A slice that is early gets clock buffers ahead of its pin,
# one a round.
proc view_insertion {corner} {
    set channel [open $::slice_timing_views/spc_slice_$corner.lib]
    set text [read $channel]
    close $channel
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;.*?cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"" $text -> row]} {
            error "cts: the slice view of $corner has no $kind"
        }
        lappend values [lindex [split $row ,] 3]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Spare flip-flops have their clock pin tied and no arrival
proc top_register_mean {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[regexp {__s?e?df} [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
            set arrival [get_property $pin arrival_max_rise]
            if {abs($arrival) < 1e6} {
                lappend arrivals $arrival
            }
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# When a slice is early, every slice gets a delay buffer of one size,
# the size from the list that leaves the slices nearest the mean, so
# that their spread stays the tree's. A clkbuf_4 alone moved a slice
# 0.35 ns at ss and put it 0.23 ns late, and sizes chosen slice by
# slice spread the pins beyond their limit. Buffers that leave the
# slices no nearer are taken out. A size that leaves the slice pins a
# slower edge than the tree's sinks is not taken, since the slice's own
# tree then runs later than its view gives.
proc slice_offsets {top_mean} {
    lmap name $::slice_row {
        expr {[get_property [get_pins $name/clk] arrival_max_rise] + $::slice_insertion + $::level_route_shift - $top_mean}
    }
}

# The buffer goes just below the slice's clock pin, so that it drives a
# short wire. Left where it was inserted, a clkbuf_8 gave the pin 0.30 ns
# of slew at ss_n40C_1v60, over the tree's sink slew, and no size was
# taken.
proc place_below_pin {buffer slice} {
    set block [ord::get_db_block]
    set pin   [[[$block findInst $slice] findITerm clk] getBBox]
    set inst  [$block findInst $buffer]
    set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y     [expr {[$pin yMin] - round(($::macro_halo + $::row_height) * [$block getDbUnitsPerMicron])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc largest_offset {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

proc clock_pin_driver {name} {
    set net [get_nets -of_objects [get_pins $name/clk]]
    get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}

set slice_insertion [view_insertion $timing_corner]
for {set round 1} {$round <= $level_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set top_mean [top_register_mean]
    set offsets [slice_offsets $top_mean]
    foreach name $slice_row offset $offsets {
        puts [format "Level balance %d: %s registers %+.3f ns from the top register mean" $round $name $offset]
    }
    if {[tcl::mathfunc::min {*}$offsets] >= -$level_offset_target} break

    # The slew that the tree itself leaves at the slice pins, which at
    # ss_n40C_1v60 is above the sink slew that it was built for
    set tree_slew [tcl::mathfunc::max {*}[lmap name $slice_row {get_property [get_pins $name/clk] slew_max_rise}]]
    set buffers {}
    foreach name $slice_row {
        insert_buffer -buffer_cell [lindex $level_buffers 0] -load_pins [get_pins $name/clk] \
            -buffer_name level_delay -net_name level_delay_net
        set buffer [get_full_name [clock_pin_driver $name]]
        if {![string match level_delay* $buffer]} {
            error "cts: no delay buffer ahead of $name/clk"
        }
        place_below_pin $buffer $name
        lappend buffers $buffer
    }
    set best ""
    foreach size $level_buffers {
        foreach buffer $buffers {
            replace_cell $buffer $size
        }
        estimate_parasitics -placement
        set trial [largest_offset [slice_offsets $top_mean]]
        set slew [tcl::mathfunc::max {*}[lmap name $slice_row {get_property [get_pins $name/clk] slew_max_rise}]]
        if {$slew > max($cts_max_sink_slew, $tree_slew)} {
            puts [format "Level balance %d: %s leaves %.3f ns of slew at a slice clock pin" $round $size $slew]
            continue
        }
        if {$best eq "" || $trial < $best_offset} {
            set best $size
            set best_offset $trial
        }
    }
    if {$best eq ""} {
        remove_buffers {*}$buffers
        puts [format "Level balance %d: slices left as they are, no size keeps the slew" $round]
        break
    }
    if {$best_offset >= [largest_offset $offsets]} {
        remove_buffers {*}$buffers
        puts [format "Level balance %d: slices left as they are, %s gives up to %.3f ns" $round $best $best_offset]
        break
    }
    foreach buffer $buffers {
        replace_cell $buffer $best
    }
    puts [format "Level balance %d: slices behind %s, up to %.3f ns from the mean" $round $best $best_offset]
    connect_supplies
    detailed_placement
}

# Slice by slice trim. At ss_n40C_1v60 one size moved the slices by
# 0.22 to 0.34 ns and left them 0.24 ns apart, so each slice's delay
# buffer is sized again alone, to the size that leaves the slices
# closest together. A slice without one gets one too, so that each
# slice pin has a driver of its own that the ECO can size. Slice pins
# on shared leaves could only take a whole buffer there, which moved
# them past each other.
# A copy of the leaf that clocks the slice pin, beside the leaf on the
# same input net, drives the pin alone. An added buffer would have put
# a stage ahead of the slices and left them 0.3 ns late at ss_n40C_1v60
# after routing.
proc own_driver {slice} {
    set block  [ord::get_db_block]
    set pin    [[$block findInst $slice] findITerm clk]
    set leaf   [[$pin getNet] getITerms]
    set driver ""
    foreach term $leaf {
        if {[$term isOutputSignal]} { set driver $term }
    }
    set source [$driver getInst]
    set index 0
    while {[$block findInst level_delay_own$index] ne "NULL"} { incr index }
    set copy [odb::dbInst_create $block [$source getMaster] level_delay_own$index]
    set net  [odb::dbNet_create $block level_delay_own_net$index]
    $net setSigType CLOCK
    foreach term [$source getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$term eq $driver} {
            [$copy findITerm [$mterm getName]] connect $net
        } elseif {[$term getNet] ne "NULL"} {
            [$copy findITerm [$mterm getName]] connect [$term getNet]
        }
    }
    $pin disconnect
    $pin connect $net
    $copy setLocation {*}[$source getLocation]
    $copy setPlacementStatus PLACED
    return [$copy getName]
}

# Drive sizes of a cell's own family that repair may use
set barred_masters [barred_cells]
proc family_sizes {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z]+)_[0-9]+$} $master -> family]} {
        return $master
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach cell [$lib getMasters] {
            if {[regexp "^${family}_\[0-9\]+\$" [$cell getName]] && [lsearch -exact $::barred_masters [$cell getName]] < 0} {
                lappend sizes [$cell getName]
            }
        }
    }
    return $sizes
}

proc offset_spread {offsets} {
    expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}
}

estimate_parasitics -placement
set top_mean [top_register_mean]
foreach name $slice_row {
    set buffer [get_full_name [clock_pin_driver $name]]
    set sizes  $level_buffers
    if {![string match level_delay* $buffer]} {
        set buffer [own_driver $name]
        place_below_pin $buffer $name
        estimate_parasitics -placement
        set sizes [family_sizes [get_property [get_lib_cells -of_objects [get_cells $buffer]] name]]
    }
    set kept  [get_property [get_lib_cells -of_objects [get_cells $buffer]] name]
    set trim_slew [get_property [get_pins $name/clk] slew_max_rise]
    set best  $kept
    set best_spread [offset_spread [slice_offsets $top_mean]]
    foreach size $sizes {
        replace_cell $buffer $size
        estimate_parasitics -placement
        set slew [get_property [get_pins $name/clk] slew_max_rise]
        set spread [offset_spread [slice_offsets $top_mean]]
        if {$slew <= max($cts_max_sink_slew, $trim_slew) && $spread < $best_spread - 0.005} {
            set best $size
            set best_spread $spread
        }
    }
    replace_cell $buffer $best
    puts [format "Level trim: %s behind %s, slices %.3f ns apart" $name $best $best_spread]
}
connect_supplies
detailed_placement
estimate_parasitics -placement
foreach name $slice_row offset [slice_offsets [top_register_mean]] {
    puts [format "Level trim: %s registers %+.3f ns from the top register mean" $name $offset]
}

# ================================================================
# Timing repair
# ================================================================
# The port budgets are set again against the built tree
read_built_sdc
estimate_parasitics -placement
report_corners "Clock tree"

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement

# ================================================================
# Latency at the slices and SRAMs
# ================================================================
# Arrivals at the slow corner. The edge exchange between slices holds
# only while their clock pins stay within the skew that the slice
# budgets allow.
estimate_parasitics -placement
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {__s?e?df} [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) < 1e6} {
            lappend registers $arrival
        }
    }
}
set registers [lsort -real $registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "Clock latency of %d registers: %.3f to %.3f ns, mean %.3f ns" \
          [llength $registers] [lindex $registers 0] [lindex $registers end] $mean]

set slice_arrivals {}
foreach name $slice_row {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    lappend slice_arrivals $arrival
    puts [format "Clock latency at %s/clk: %.3f ns" $name $arrival]
}
set slice_spread [expr {[tcl::mathfunc::max {*}$slice_arrivals] - [tcl::mathfunc::min {*}$slice_arrivals]}]
puts [format "Slice clock pins lie %.3f ns apart, against %.3f ns allowed" $slice_spread $slice_clock_skew]

# A macro samples at the rising transition on its clock pin. Behind an
# odd number of inverters that comes from the falling edge of clk, and
# is compared half a period later.
proc inversions {pin} {
    set count 0
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return $count
        }
        set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
        if {[get_property $cell is_inverter]} {
            incr count
        } elseif {![get_property $cell is_buffer]} {
            error "cts: [get_full_name $driver] drives a clock pin and is neither buffer nor inverter"
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
}

set half_period [expr {[get_property [get_clocks clk] period] / 2}]
foreach name $sram_row {
    foreach pin {clk0 clk1} {
        set sink    [get_pins ${name}*/$pin]
        set arrival [get_property $sink arrival_max_rise]
        if {[inversions $sink] % 2} {
            set arrival [expr {$arrival - $half_period}]
        }
        puts [format "Clock latency at %s/%s: %.3f ns, %+.3f ns from the register mean" $name $pin $arrival [expr {$arrival - $mean}]]
    }
}

# ================================================================
# Reports
# ================================================================
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $build/cts_hold_paths.txt
report_checks -path_delay max -from [get_cells $nearest_hit_registers] -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $build/cts_nearest_hit_paths.txt
report_design_area
report_corners "Repaired"

# At ss_n40C_1v60 the tree alone leaves the slice pins up to 0.17 ns
# apart on estimated wires. The ECO trims them on the extracted routed
# wires and stops the flow if they stay over the budget, so this stage
# only warns.
if {$slice_spread > $slice_clock_skew} {
    puts [format "Warning: slice clock pins lie %.3f ns apart, over %.3f ns, left to the ECO" $slice_spread $slice_clock_skew]
}

save_stage
