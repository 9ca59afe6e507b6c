# ================================================================
# pins.tcl  Slice pins by edge
# ================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]

# Track grids of the pin layers
set x_offset 0.23
set x_pitch  0.46
set y_offset 0.34
set y_pitch  0.68

# ================================================================
# Procedures
# ================================================================
# Ports whose names match, in bit order
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend found [list [regsub {\[[0-9]+\]$} $name ""] $bit $name]
    }
    lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 2 }
}

# Pins of the top or bottom edge at track positions along x
proc place_along_x {names y first_track step} {
    set track $first_track
    foreach name $names {
        set x [expr {$::x_offset + $track * $::x_pitch}]
        place_pin -pin_name $name -layer $::pin_layer_edge_x -location [list $x $y] \
            -pin_size {0.28 1.0} -force_to_die_boundary
        incr track $step
    }
}

# ================================================================
# Top edge: cluster port over the lane columns
# ================================================================
set cluster_bits  [ports_matching clu_data*]
set middle        [expr {[llength $cluster_bits] / 2}]
set cluster_pins  [concat [lrange $cluster_bits 0 $middle-1] clu_valid [lrange $cluster_bits $middle end]]

set first_track   [expr {int(ceil(($core_left - $x_offset) / $x_pitch))}]
set last_track    [expr {int(floor(($core_right - $x_offset) / $x_pitch))}]
set cluster_step  [expr {($last_track - $first_track) / [llength $cluster_pins]}]
set cluster_first [expr {$first_track + ($last_track - $first_track - $cluster_step * ([llength $cluster_pins] - 1)) / 2}]
place_along_x $cluster_pins [expr {$die_height - 0.5}] $cluster_first $cluster_step

# ================================================================
# Left and right edges: edge exchange
# ================================================================
# Each output faces the neighbour's input at the same height, so the
# channel between two slices is crossed by straight wires.
set left_in   [ports_matching left_in*]
set left_out  [ports_matching left_out*]
set right_in  [ports_matching right_in*]
set right_out [ports_matching right_out*]

set exchange_count [expr {[llength $left_in] + [llength $left_out]}]
set middle_track   [expr {int(($die_height / 2 - $y_offset) / $y_pitch)}]
set track          [expr {$middle_track - ($exchange_count / 2) * $exchange_pitch}]

foreach into $left_in out_of $right_out back_in $right_in back_out $left_out {
    set y [expr {$y_offset + $track * $y_pitch}]
    place_pin -pin_name $into   -layer $pin_layer_edge_y -location [list 0.5 $y] \
        -pin_size {1.0 0.3} -force_to_die_boundary
    place_pin -pin_name $out_of -layer $pin_layer_edge_y -location [list [expr {$die_width - 0.5}] $y] \
        -pin_size {1.0 0.3} -force_to_die_boundary
    incr track $exchange_pitch

    set y [expr {$y_offset + $track * $y_pitch}]
    place_pin -pin_name $back_out -layer $pin_layer_edge_y -location [list 0.5 $y] \
        -pin_size {1.0 0.3} -force_to_die_boundary
    place_pin -pin_name $back_in  -layer $pin_layer_edge_y -location [list [expr {$die_width - 0.5}] $y] \
        -pin_size {1.0 0.3} -force_to_die_boundary
    incr track $exchange_pitch
}

# ================================================================
# Bottom edge: everything else, clock at the centre
# ================================================================
set bottom_order {
    scan_in* scan_en test_mode rst_n bx_first bx_id* stub_credit* stub_valid*
    stub_data* cfg_wr cfg_rd cfg_addr* cfg_wdata* cfg_rdata* scan_out*
}
set placed [concat $cluster_pins $left_in $left_out $right_in $right_out clk]
set bottom_pins {}
foreach pattern $bottom_order {
    foreach name [ports_matching $pattern] {
        if {$name ni $placed && $name ni $bottom_pins} { lappend bottom_pins $name }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name ni $placed && $name ni $bottom_pins} { lappend bottom_pins $name }
}

set middle      [expr {[llength $bottom_pins] / 2}]
set bottom_pins [concat [lrange $bottom_pins 0 $middle-1] clk [lrange $bottom_pins $middle end]]
set bottom_step [expr {($last_track - $first_track) / [llength $bottom_pins]}]
set bottom_first [expr {$first_track + ($last_track - $first_track - $bottom_step * ([llength $bottom_pins] - 1)) / 2}]
place_along_x $bottom_pins 0.5 $bottom_first $bottom_step
