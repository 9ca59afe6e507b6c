# ================================================================
# scan_stitch.tcl  Top scan chains of the own registers
# ================================================================
source flow/setup.tcl
source flow/repair.tcl

open_stage place
read_corner $timing_corner
read_sdc constraints/$level.sdc
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Procedures
# ================================================================
proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Port that a clock pin is fed from, through buffers, inverters and
# clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [output_iterm $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set next [$inst findITerm $pin]
            if {$next ne "NULL"} break
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# Net on a flop output, made where the output was left open
proc output_net {inst} {
    set q   [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Whether a scan output port is free for a chain: driven by a tie cell,
# or by nothing once the slice chains are taken apart, through buffers
# and inverters
proc idle_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [output_iterm $net]
        if {$driver eq "NULL"} { return 1 }
        set master [[$driver getInst] getMaster]
        if {[string match *__conb_* [$master getName]]} { return 1 }
        if {![regexp {__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 1 }
    }
    return 0
}

# ================================================================
# Scan flops by clock
# ================================================================
# The slices hold their own chains, so only the top's flops are found
set flops {}
foreach {clock chains} $scan_groups {
    dict set flops $clock {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        error "scan_stitch: [$inst getName] is clocked from '$source', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend flops $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ================================================================
# Slice chains
# ================================================================
# The RTL strings the slice chains through the slices in series, four
# chains of four. They are taken apart here, so that each becomes one
# element between its slice's own scan pins.
set segments {}
foreach name $slice_row {
    set inst [$block findInst $name]
    for {set index 0} {$index < $slice_scan_chains} {incr index} {
        set in  [$inst findITerm "scan_in\[$index\]"]
        set out [$inst findITerm "scan_out\[$index\]"]
        if {$in eq "NULL" || $out eq "NULL"} {
            error "scan_stitch: $name has no scan pins for chain $index"
        }
        $in disconnect
        $out disconnect
        lappend segments [list $in $out]
    }
}

# ================================================================
# Chain order
# ================================================================
# The slice chains go to the slice clock's chains in order along the
# row, as evenly as they divide. The top's own flops of each clock are
# cut into vertical strips of equal count, one for each chain that has
# the fewest slice chains. Each strip is climbed on its left half and
# come back down on its right half, row by row, so that it starts and
# ends near the scan pins at the bottom edge, and its chain then runs
# through its slice chains.
set row_pitch [expr {round($row_height * $dbu)}]
set chains    {}
set parts     {}
foreach {clock numbers} $scan_groups {
    set shares {}
    foreach number $numbers {
        dict set shares $number {}
    }
    if {$clock eq $slice_scan_clock} {
        set base  [expr {[llength $segments] / [llength $numbers]}]
        set extra [expr {[llength $segments] % [llength $numbers]}]
        set next 0
        foreach number $numbers position [lsearch -all $numbers *] {
            set take [expr {$base + ($position >= [llength $numbers] - $extra)}]
            dict set shares $number [lrange $segments $next [expr {$next + $take - 1}]]
            incr next $take
        }
    }
    set fewest [tcl::mathfunc::min {*}[lmap number $numbers { llength [dict get $shares $number] }]]
    set takers [lmap number $numbers { expr {[llength [dict get $shares $number]] == $fewest ? $number : [continue]} }]

    set by_x  [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $by_x]
    set strips [llength $takers]
    if {$count < $strips} {
        error "scan_stitch: $count $clock flops for $strips chains"
    }
    foreach number $numbers {
        if {$number ni $takers} {
            lappend chains $number [dict get $shares $number]
            dict set parts $number [list 0 [llength [dict get $shares $number]]]
        }
    }
    foreach number $takers index [lsearch -all $takers *] {
        set first [expr {$index * $count / $strips}]
        set last  [expr {($index + 1) * $count / $strips - 1}]
        set strip [lrange $by_x $first $last]
        set half  [expr {[llength $strip] / 2}]

        set up {}
        foreach entry [lrange $strip 0 $half-1] {
            set row [expr {[lindex $entry 2] / $row_pitch}]
            set x   [expr {$row % 2 ? -[lindex $entry 1] : [lindex $entry 1]}]
            lappend up [list [lindex $entry 0] $row $x]
        }
        set down {}
        foreach entry [lrange $strip $half end] {
            set row [expr {[lindex $entry 2] / $row_pitch}]
            set x   [expr {$row % 2 ? [lindex $entry 1] : -[lindex $entry 1]}]
            lappend down [list [lindex $entry 0] $row $x]
        }
        set order [concat \
            [lsort -integer -index 1 -increasing [lsort -integer -index 2 $up]] \
            [lsort -integer -index 1 -decreasing [lsort -integer -index 2 $down]]]
        set order [lmap entry $order { lindex $entry 0 }]

        # A chain that ends on a synchronizer's first stage would make
        # that stage a second path into the scan output
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [regexp $sync_first_stage [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set moved [lindex $order $end]
            set order [concat [lreplace $order $end $end] [list $moved]]
        }
        if {[regexp $sync_first_stage [[lindex $order end] getName]]} {
            error "scan_stitch: chain $number has only synchronizer first stages"
        }
        lappend chains $number [concat $order [dict get $shares $number]]
        dict set parts $number [list [llength $order] [llength [dict get $shares $number]]]
    }
}
set placed 0
foreach {number counts} $parts {
    incr placed [lindex $counts 1]
}
if {$placed != [llength $segments]} {
    error "scan_stitch: $placed of [llength $segments] slice chains lie on a chain"
}

# ================================================================
# Stitching
# ================================================================
# The RTL ties the scan outputs of the top's own chains low and drives
# the others from the last slice. Repair may have buffered either net
# on its way to the port, so each port is traced back to a tie cell or
# to a driver that is gone before the chain's last element takes it.
# A slice chain is an element with an input and an output pin.
foreach {number elements} $chains {
    set previous [port_net "$scan_in_port\[$number\]"]
    set link 0
    foreach element $elements {
        if {[llength $element] == 2} {
            lassign $element in out
            $in connect $previous
            set previous [odb::dbNet_create $block "scan_link_${number}_$link"]
            $out connect $previous
            incr link
        } else {
            set scan_data [$element findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [output_net $element]
        }
    }

    set port  "$scan_out_port\[$number\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![idle_port [$bterm getNet]]} {
        error "scan_stitch: $port is driven by logic in the netlist"
    }
    $bterm disconnect
    $bterm connect $previous
    lassign [dict get $parts $number] own slices
    puts [format "Scan chain %d: %d own flops and %d slice chains" $number $own $slices]
}

# Tie cells, and buffers and inverters behind them, left without loads
set removed 0
set found   1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {__(conb|(clk)?(buf|inv|bufinv|bufbuf))_[0-9]+$} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                incr loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
            }
        }
        if {$loads} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
set emptied 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "Scan stitch: $removed cells without loads and $emptied nets without pins removed"

# ================================================================
# Port buffers and repair
# ================================================================
buffer_ports -inputs -outputs

set_placement_padding -masters $padded_masters -left 1 -right 1
estimate_parasitics -placement
repair_design
connect_supplies
detailed_placement
check_placement

# ================================================================
# Scan enable tree
# ================================================================
# The enable reaches every flop, clock gate and slice, so the port
# must feed a tree of buffers. Its levels, sinks and widest fanout are
# printed, and a sink on the port's own net stops the stage.
set level_nets [list [port_net $scan_enable_port]]
set depth      0
set widest     0
set tree_cells 0
set sinks      0
while {[llength $level_nets]} {
    set next {}
    foreach net $level_nets {
        set widest [expr {max($widest, [$net getITermCount] - 1)}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
                incr tree_cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } elseif {$depth == 0} {
                error "scan_stitch: $scan_enable_port drives [$inst getName] without a buffer"
            } else {
                incr sinks
            }
        }
    }
    set level_nets $next
    incr depth
}
puts "Scan enable: $sinks pins behind $tree_cells buffers and inverters in [expr {$depth - 1}] levels, widest fanout $widest"

estimate_parasitics -placement
report_design_area
puts [format "Stitched timing at %s: worst slack %.3f ns, total negative slack %.3f ns" \
          $timing_corner [worst_slack -max] [total_negative_slack -max]]

save_stage
