# ================================================================
# scan_stitch.tcl  Scan chains stitched by placement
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

# ================================================================
# Scan flops
# ================================================================
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $scan_clock} {
        error "scan_stitch: [$inst getName] is clocked from '$source', not $scan_clock"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan_stitch: $flop_count scan flops for $scan_chains chains"
}

# ================================================================
# Chain order
# ================================================================
# The flops are cut into vertical strips of equal count, one chain a
# strip. Each chain climbs the left half of its strip and comes back
# down the right half, row by row, so that it starts and ends at the
# bottom edge beside the scan pins.
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set by_x      [lsort -integer -index 1 $flops]
set chains    {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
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

    # A synchronizer's first stage may be metastable, so it must not
    # drive the scan output. The nearest other flop takes the last place.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [regexp $sync_first_stage [[lindex $order $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set moved [lindex $order $end]
        set order [concat [lreplace $order $end $end] [list $moved]]
    }
    if {[regexp $sync_first_stage [[lindex $order end] getName]]} {
        error "scan_stitch: chain $chain has only synchronizer first stages"
    }
    lappend chains $order
}

# ================================================================
# Stitching
# ================================================================
set chain 0
foreach order $chains {
    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
    }

    # The scan output keeps its port buffer, now fed by the chain
    set out_net [port_net "$scan_out_port\[$chain\]"]
    set driver  [output_iterm $out_net]
    if {$driver ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            error "scan_stitch: $scan_out_port\[$chain\] is driven by [[$driver getInst] getName], not a buffer"
        }
        $input disconnect
        $input connect $previous
    } else {
        set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
        $bterm disconnect
        if {[$out_net getITermCount] == 0} {
            odb::dbNet_destroy $out_net
        }
        $bterm connect $previous
    }
    puts [format "Scan chain %d: %d flops, %s to %s" $chain [llength $order] \
              [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}

# Tie cells that fed the scan outputs before stitching
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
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
}

# ================================================================
# Scan enable
# ================================================================
# The enable reaches every flop and clock gate, so the port must feed
# a buffer tree rather than the cells themselves
set enable_loads 0
foreach iterm [[port_net $scan_enable_port] getITerms] {
    if {[[$iterm getMTerm] getName] in {SCE}} { incr enable_loads }
}
if {$enable_loads} {
    error "scan_stitch: $scan_enable_port drives $enable_loads scan pins without a buffer"
}

# ================================================================
# Port buffers and legalization
# ================================================================
buffer_ports -inputs
if {[info exists output_buffer]} {
    buffer_ports -outputs -buffer_cell $output_buffer
    # Repair sizes the port buffers for the SDC's load alone and took
    # them back to buf_1, so they are kept at the size chosen here
    set kept 0
    foreach port [get_ports -filter "direction == output"] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
        if {[llength $driver] == 1} {
            set cell [get_cells -of_objects $driver]
            if {[get_property [get_lib_cells -of_objects $cell] name] eq $output_buffer} {
                set_dont_touch $cell
                incr kept
            }
        }
    }
    puts "scan_stitch: $kept output buffers kept at $output_buffer"
} else {
    buffer_ports -outputs
}

set_placement_padding -masters $padded_masters -left 1 -right 1
estimate_parasitics -placement
repair_design
connect_supplies
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
puts [format "Stitched timing at %s: worst slack %.3f ns, total negative slack %.3f ns" \
          $timing_corner [worst_slack -max] [total_negative_slack -max]]

save_stage
