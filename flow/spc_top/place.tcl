# ================================================================
# place.tcl  Top placement regions and routing over the slices
# ================================================================

source flow/spc_top/macros.tcl

set block     [ord::get_db_block]
set dbu       [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo      [expr {round($macro_halo * $dbu)}]
set core      [$block getCoreArea]

set lut       [[macro_instance u_bend_lut] getBBox]
set offsets   [[macro_instance u_time_ofs] getBBox]
set hit       [[macro_instance u_hit_buf2] getBBox]
set slices    [lmap name $slice_row { [macro_instance $name] getBBox }]
set slice_x1  [[lindex $slices end] xMax]
set slice_y0  [[lindex $slices 0] yMin]
set slice_y1  [[lindex $slices 0] yMax]
set slice_mid [expr {($slice_y0 + $slice_y1) / 2}]

# ================================================================
# Region boxes
# ================================================================
# Merger and tagger at the centre of the band, above the two tables
set tables_top [expr {max([$lut yMax], [$offsets yMax])}]
dict set boxes centre [list [$lut xMin] [expr {$tables_top + $halo}] [$offsets xMax] [expr {$slice_y0 - $halo}]]

# Hit writer beside them, over the next hit buffer
dict set boxes hit_write [list [$offsets xMax] [expr {[$hit yMax] + $halo}] [$hit xMax] [expr {$slice_y0 - $halo}]]

# Beside the slice row on the right: the hit input registers below,
# under their pins, and the register port above
dict set boxes hit_inputs [list [expr {$slice_x1 + $halo}] $slice_y0 [$core xMax] $slice_mid]
dict set boxes register_port [list [expr {$slice_x1 + $halo}] $slice_mid [$core xMax] $slice_y1]

# ================================================================
# Region members
# ================================================================
# The hit input registers are the first flip-flops behind the thit
# ports, found by walking forward through the logic
set front [lmap port [get_ports {thit_*}] { $block findNet [get_name $port] }]
set seen  {}
set members [dict create hit_inputs {}]
while {[llength $front]} {
    set net   [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
            if {[$inst getName] ni [dict get $members hit_inputs]} {
                dict lappend members hit_inputs [$inst getName]
            }
        } elseif {![[$inst getMaster] isSequential] && ![$inst isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
}

foreach {region patterns} $band_groups {
    dict set members $region {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst isBlock] || $name in [dict get $members hit_inputs]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict lappend members $region $name
                break
            }
        }
    }
}

# ================================================================
# Regions
# ================================================================
dict for {region names} $members {
    set area [odb::dbRegion_create $block $region]
    $area setRegionType INCLUSIVE
    odb::dbBox_create $area {*}[dict get $boxes $region]
    set group [odb::dbGroup_create $area $region]
    foreach name $names {
        $group addInst [$block findInst $name]
    }
    puts [format "place: region %-14s %5d cells" $region [llength $names]]
}

# ================================================================
# Routing over the slices
# ================================================================
# Top signals cross the slices on met5 alone. The blockage stops short
# of the slice edges by the depth of the slice pins.
foreach name $slice_row {
    set inst  [macro_instance $name]
    set box   [$inst getBBox]
    set depth 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set depth [expr {max($depth, min([$pin xMax] - [$box xMin], [$box xMax] - [$pin xMin], \
                                         [$pin yMax] - [$box yMin], [$box yMax] - [$pin yMin]))}]
    }
    set inset  [expr {$depth + $halo}]
    set region [list [microns [expr {[$box xMin] + $inset}]] [microns [expr {[$box yMin] + $inset}]] \
                     [microns [expr {[$box xMax] - $inset}]] [microns [expr {[$box yMax] - $inset}]]]
    foreach layer $covered_layers {
        create_obstruction -region $region -layer $layer
    }
}
