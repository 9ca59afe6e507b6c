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

# The one slice scan output that the netlist leaves unread, where a
# chain whose port is tied continues
proc unread_slice_chain {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::slice_master} continue
        foreach iterm [$inst getITerms] {
            if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_end"]
                $iterm connect $net
            }
            if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
                lappend found $net
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_stitch: [llength $found] slice scan outputs are unread, one expected"
    }
    return [lindex $found 0]
}

# What drives a scan output port through buffers and inverters: a tie
# cell, a slice's scan output, or other logic
proc chain_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [output_iterm $net]
        if {$driver eq "NULL"} { return other }
        set master [[$driver getInst] getMaster]
        if {[string match *__conb_* [$master getName]]} { return tie }
        if {[$master getName] eq $::slice_master && [string match scan_out* [[$driver getMTerm] getName]]} { return slice }
        if {![regexp {__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [$master getName]]} { return other }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return other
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
# Chain shares
# ================================================================
# Every chain already holds two slice chains, so the own flops are
# shared out equally. A clock with one chain puts all its flops there
# first, and the other clock's strips fill what each chain has left.
set numbers {}
set total   0
foreach {clock chain_list} $scan_groups {
    foreach number $chain_list {
        if {$number ni $numbers} { lappend numbers $number }
    }
    incr total [llength [dict get $flops $clock]]
}
set numbers [lsort -integer $numbers]
set share   [dict create]
foreach number $numbers index [lsearch -all $numbers *] {
    dict set share $number [expr {($index + 1) * $total / [llength $numbers] - $index * $total / [llength $numbers]}]
}

set groups {}
foreach {clock chain_list} $scan_groups {
    lappend groups [list $clock $chain_list]
}
set groups [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $groups]

set strips [dict create]
foreach group $groups {
    lassign $group clock chain_list
    set by_x  [lsort -integer -index 1 [dict get $flops $clock]]
    set first 0
    foreach number $chain_list {
        set count [dict get $share $number]
        if {[llength $chain_list] == 1} {
            set count [llength $by_x]
        }
        if {$count < 1 || $count > [dict get $share $number]} {
            error "scan_stitch: chain $number has room for [dict get $share $number] own flops, not $count of $clock"
        }
        dict set share $number [expr {[dict get $share $number] - $count}]
        dict lappend strips $number [list $clock [lrange $by_x $first [expr {$first + $count - 1}]]]
        incr first $count
    }
    if {$first != [llength $by_x]} {
        error "scan_stitch: $first of [llength $by_x] $clock flops shared out"
    }
}

# ================================================================
# Chain order
# ================================================================
# Each strip climbs its left half and comes back down its right half,
# row by row, so that a chain starts and ends near the scan pins at
# the bottom edge. The chain's main clock comes first, after the slice
# chains, and the strip of a clock with one chain follows it.
set row_pitch [expr {round($row_height * $dbu)}]

proc strip_order {strip} {
    set half [expr {[llength $strip] / 2}]
    set up {}
    foreach entry [lrange $strip 0 $half-1] {
        set row [expr {[lindex $entry 2] / $::row_pitch}]
        set x   [expr {$row % 2 ? -[lindex $entry 1] : [lindex $entry 1]}]
        lappend up [list [lindex $entry 0] $row $x]
    }
    set down {}
    foreach entry [lrange $strip $half end] {
        set row [expr {[lindex $entry 2] / $::row_pitch}]
        set x   [expr {$row % 2 ? [lindex $entry 1] : -[lindex $entry 1]}]
        lappend down [list [lindex $entry 0] $row $x]
    }
    set order [concat \
        [lsort -integer -index 1 -increasing [lsort -integer -index 2 $up]] \
        [lsort -integer -index 1 -decreasing [lsort -integer -index 2 $down]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # A strip that ends on a synchronizer's first stage would make that
    # stage drive a scan output or a lockup latch as well as its second
    # stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [regexp $::sync_first_stage [[lindex $order $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set moved [lindex $order $end]
        set order [concat [lreplace $order $end $end] [list $moved]]
    }
    if {[regexp $::sync_first_stage [[lindex $order end] getName]]} {
        error "scan_stitch: a strip holds only synchronizer first stages"
    }
    return $order
}

set chains {}
foreach number $numbers {
    set segments {}
    # Strips were handed out from the clock with fewest chains upward
    foreach strip [lreverse [dict get $strips $number]] {
        lappend segments [list [lindex $strip 0] [strip_order [lindex $strip 1]]]
    }
    lappend chains $number $segments
}

# ================================================================
# Stitching
# ================================================================
# The RTL drives every scan output from its last slice chain, and the
# own flops follow. Repair may have buffered the port's net, so each
# port is traced back to the slice before the chain's last flop takes
# it over. Where a chain passes to another clock, a lockup latch that
# opens while the last flop's clock is low holds the bit for half a
# cycle, so the next clock's first flop takes it safely.
set lockup [[ord::get_db] findMaster $lockup_master]
if {$lockup eq "NULL"} {
    error "scan_stitch: no lockup latch $lockup_master"
}
foreach {number segments} $chains {
    set port  "$scan_out_port\[$number\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_stitch: $port has no net"
    }
    switch -- [chain_source [$bterm getNet]] {
        slice   { set previous [$bterm getNet] }
        tie     { set previous [unread_slice_chain] }
        default { error "scan_stitch: $port is driven by logic in the netlist" }
    }
    set last     {}
    set counts   {}

    foreach segment $segments {
        lassign $segment clock order
        if {$last ne {}} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$number"]
            lassign [$last getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${number}_q"]
            [$latch findITerm Q] connect $previous
            puts "Scan chain $number: lockup latch [$latch getName] after [$last getName]"
        }
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [output_net $inst]
        }
        set last [lindex $order end]
        lappend counts "[llength $order] $clock"
    }

    # The net left behind keeps the port's name, which the netlist writer
    # would then give two drivers
    set left [$bterm getNet]
    $bterm disconnect
    if {[$left getName] eq $port} {
        $left rename "scan_link_$number"
    }
    $bterm connect $previous
    puts [format "Scan chain %d: %s flops after the slice chains, to %s" $number [join $counts " and "] [$last getName]]
}

# Tie cells, and buffers and inverters behind them, left without
# loads. Spare cells are kept.
set removed 0
set found   1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {__(conb|(clk)?(buf|inv|bufinv|bufbuf))_[0-9]+$} [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} continue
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
puts "Scan stitch: $removed cells without loads removed"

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
