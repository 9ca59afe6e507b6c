# ================================================================
# floorplan.tcl  Top die, core and rows
# ================================================================

source flow/spc_top/macros.tcl

# ================================================================
# Band height
# ================================================================
# The wires that run along the band join the top's own cells to the
# slices' bottom pins and to the hit buffers. The tables' wires rise
# straight into the logic above them, and the cluster, exchange and
# scan pins of the slices lie on their other edges.
set block [ord::get_db_block]
set band_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![string match u_slice* $name] && ![string match u_hit_buf* $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[regexp {^(clu_|left_|right_|scan_|clk)} [[$iterm getMTerm] getName]]} continue
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} {
                dict set band_nets [$net getName] 1
            }
        }
    }
}
set band_wires  [dict size $band_nets]
set band_height [expr {$band_wires / $band_tracks}]

# ================================================================
# Core
# ================================================================
# The core starts at the SRAM row, so the macros stand flush with its
# left, right and bottom edges and leave no short rows beside them.
lassign [lindex [sram_positions] 0] core_x0 core_y0
set core_x1   [snap_up [sram_row_end] $core_x0 $site_width]
set die_width [expr {$core_x1 + $core_x0}]

set slice_master [[macro_instance [lindex $slice_row 0]] getMaster]
set slice_height [microns [$slice_master getHeight]]
set slice_y      [snap_up [expr {[sram_row_top] + $band_height}] 0 $y_grid]
set core_y1      [snap_up [expr {$slice_y + $slice_height + $port_band}] 0 $y_grid]

# The port band runs up to the die edge
set die_height $core_y1

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site

# ================================================================
# Report
# ================================================================
puts [format "floorplan: %d wires along the band, %.1f um at %.1f tracks per um" \
    $band_wires $band_height $band_tracks]
puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
    $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: SRAM row top %.2f um, slices at %.2f um, band %.2f um" \
    [sram_row_top] $slice_y [expr {$slice_y - [sram_row_top]}]]
