# ================================================================
# pdn.tcl  Top power grid over cells, slices and SRAMs
# ================================================================

source flow/spc_top/macros.tcl

set core_y0  [microns [[[ord::get_db_block] getCoreArea] yMin]]
set core_y1  [microns [[[ord::get_db_block] getCoreArea] yMax]]
lassign $strap_met4 met4_width met4_pitch met4_offset
lassign $strap_met5 met5_width met5_pitch met5_spacing

# ================================================================
# Supplies of the macros
# ================================================================
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect

# ================================================================
# Ring sides of the turned hit buffers
# ================================================================
# Turned, the hit buffers' met4 ring sides run across, so no upright
# strap meets them. Each side gets a met5 strap of its own along the
# whole row, which the met4 straps of the gaps and the upright ring
# sides of the tables join.
set ring_straps {}
set hit_buffer [macro_instance [lindex $sram_row 0]]
foreach iterm [$hit_buffer getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {vccd1 vssd1}} continue
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "met4" || [$rect dx] < [$rect dy]} continue
        set centre [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        lappend ring_straps [expr {$pin eq "vccd1" ? $power_net : $ground_net}] $centre
    }
}
set ring_straps [concat {*}[lsort -real -index 1 [lmap {net centre} $ring_straps { list $net $centre }]]]

# The regular met5 straps, power and ground in turn at half the pitch,
# take the first offset that keeps them clear of the ring straps. No
# single phase clears both ends of the rings, so the regular straps
# start above the lower ring straps.
set clearance [expr {$met5_width + $met5_spacing}]
for {set met5_offset 0.0} {$met5_offset < 3 * $met5_pitch} {set met5_offset [expr {$met5_offset + 0.2}]} {
    set clear 1
    for {set y [expr {$core_y0 + $met5_offset}]} {$y < $core_y1} {set y [expr {$y + $met5_pitch / 2}]} {
        foreach {net centre} $ring_straps {
            if {abs($y - $centre) < $clearance} {
                set clear 0
            }
        }
    }
    if {$clear} break
}
if {!$clear} {
    error "pdn: no met5 offset clears the hit buffer ring straps"
}

# ================================================================
# Standard cell grid
# ================================================================
# Met5 straps run to the die edges, where the IR analysis feeds them
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
# A ring's power and ground sides lie side by side, so their straps
# go in as pairs
foreach {net centre other_net other_centre} $ring_straps {
    set starts_with [expr {$net eq $power_net ? "POWER" : "GROUND"}]
    add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
        -spacing [expr {$other_centre - $centre - $met5_width}] -starts_with $starts_with \
        -offset [expr {$centre - $core_y0}] -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ================================================================
# Macro grids
# ================================================================
# The slices' met4 supply pins and the SRAM rings join the met5 straps
# above them
define_pdn_grid -name macros -macro -default -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

puts [format "pdn: met5 offset %.2f um, ring straps %s" $met5_offset $ring_straps]
