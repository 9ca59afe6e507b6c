# ================================================================
# place.tcl  Top placement in regions, repair and placed timing
# ================================================================
source flow/setup.tcl
source flow/repair.tcl
source flow/spc_top/macros.tcl

open_stage taps
read_corner $timing_corner
read_sdc constraints/$level.sdc
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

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
# A strip along the bottom of the slice row holds the registers that
# capture each slice's register read data, under its pins
set strip_y0 [expr {$slice_y0 - $halo - round($read_strip_height * $dbu)}]

# Merger and tagger at the centre of the band, above the two tables
set tables_top [expr {max([$lut yMax], [$offsets yMax])}]
dict set boxes centre [list [$lut xMin] [expr {$tables_top + $halo}] [$offsets xMax] [expr {$strip_y0 - $halo}]]

# Hit writer beside them, over the next hit buffer and clear of the
# write data strips along the SRAM row (below)
set write_top [expr {[$hit yMax] + 2 * $halo + round($write_strip_height * $dbu)}]
dict set boxes hit_write [list [$offsets xMax] $write_top [$hit xMax] [expr {$strip_y0 - $halo}]]

# Beside the slice row on the right: the hit input registers below,
# under their pins, and the register port above
dict set boxes hit_inputs [list [expr {$slice_x1 + $halo}] $slice_y0 [$core xMax] $slice_mid]
dict set boxes register_port [list [expr {$slice_x1 + $halo}] $slice_mid [$core xMax] $slice_y1]

# Write data registers of each hit buffer above the gap that its din0
# pins face, since the gaps are kept clear of cells for routing. The
# macros sample them at the falling edge, so the wire from the hit
# writer region, up to 1.7 mm, missed that half cycle by 0.19 ns at
# ss_n40C_1v60. Here it lies on the full cycle from the timing-hit pins
# instead.
set write_members {}
foreach name $sram_row {
    if {![string match $turned_srams $name]} continue
    set macro [macro_instance $name]
    set box   [$macro getBBox]
    set side  ""
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match {din0*} [[$iterm getMTerm] getName]]} continue
        set pin  [$iterm getBBox]
        set side [expr {abs([$pin xMax] - [$box xMax]) < abs([$pin xMin] - [$box xMin]) ? "right" : "left"}]
        set driver ""
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {__s?e?df} [[$driver getMaster] getName]]} {
            error "place: $name/[[$iterm getMTerm] getName] is not driven by a register"
        }
        lappend registers [$driver getName]
    }
    set width  [expr {round($write_strip_width * $dbu)}]
    set height [expr {round($write_strip_height * $dbu)}]
    set edge   [expr {$side eq "right" ? [$box xMax] : [$box xMin]}]
    set y0     [expr {[$box yMax] + $halo}]
    dict set boxes write_$name [list [expr {$edge - $width / 2}] $y0 [expr {$edge + $width / 2}] [expr {$y0 + $height}]]
    dict set members write_$name $registers
    lappend write_members {*}$registers
}

# ================================================================
# Region members
# ================================================================
# The hit input registers are the first flip-flops behind the thit
# ports, found by walking forward through the logic
set front [lmap port [get_ports {thit_*}] { $block findNet [get_name $port] }]
set seen  {}
dict set members hit_inputs {}
while {[llength $front]} {
    set net   [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
            if {[$inst getName] ni [dict get $members hit_inputs] && [$inst getName] ni $write_members} {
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

# The read data of the slices crosses the die to the register port a
# cycle after the capture. Placed by its far end, a capture register
# took up to 5 ns of the 2.7 ns that the slice leaves outside it. Each
# slice's capture registers are the first flip-flops behind its
# cfg_rdata pins, through buffers alone.
proc first_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?e?df} $master]} {
            lappend found [$inst getName]
        } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[first_registers [$output getNet]]
                }
            }
        }
    }
    return $found
}

foreach name $slice_row {
    set inst    [macro_instance $name]
    set region  read_$name
    set x0      [$core xMax]
    set x1      [$core xMin]
    set capture {}
    foreach iterm [$inst getITerms] {
        if {![string match {cfg_rdata*} [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set x0  [expr {min($x0, [$pin xMin])}]
        set x1  [expr {max($x1, [$pin xMax])}]
        set registers [first_registers [$iterm getNet]]
        if {[llength $registers] != 1} {
            error "place: $name/[[$iterm getMTerm] getName] reaches [llength $registers] registers, not one"
        }
        lappend capture {*}$registers
    }
    set margin [expr {round($read_strip_margin * $dbu)}]
    dict set boxes   $region [list [expr {$x0 - $margin}] $strip_y0 [expr {$x1 + $margin}] [expr {$slice_y0 - $halo}]]
    dict set members $region $capture
}

foreach {region patterns} $band_groups {
    dict set members $region {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst isBlock] || $name in [dict get $members hit_inputs]} continue
        if {[lsearch -exact [concat {*}[lmap slice $slice_row {dict get $members read_$slice}]] $name] >= 0} continue
        if {$name in $write_members} continue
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

# ================================================================
# Placement and repair
# ================================================================
global_placement -timing_driven -density $place_density
source flow/spares.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# ================================================================
# Repeaters into the region they stand in
# ================================================================
# The legalizer keeps every cell out of the regions that it is not a
# member of, and repair puts a new buffer into the group of the cell
# it serves, wherever the wire runs. Legalized so, buffers moved up to
# 1.4 mm. Each buffer, inverter and cell of no region joins the region
# whose box, widened by the halo, holds it, or else none.
set region_boxes {}
foreach group [$block getGroups] {
    # The write data strips are sized for their registers alone
    if {[string match write_* [$group getName]]} continue
    foreach box [[$group getRegion] getBoundaries] {
        lappend region_boxes [list $group [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set rehomed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set group [$inst getGroup]
    set repeater [regexp {__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [$master getName]]
    if {$group ne "NULL" && !$repeater} continue

    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home NULL
    foreach entry $region_boxes {
        lassign $entry candidate x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set home $candidate
            break
        }
    }
    if {$home eq $group} continue
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    if {$home ne "NULL"} {
        $home addInst $inst
    }
    incr rehomed
}
puts "place: $rehomed cells moved to the region they stand in"

connect_supplies
detailed_placement
check_placement

# The regions guide placement alone. Later repairs and the clock tree
# add cells that join no region, and the legalizer would push those
# out of every box, so the regions go once the cells stand.
foreach group [$block getGroups] {
    set area [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $area
}

# ================================================================
# Placed timing
# ================================================================
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/place_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $build/place_hold_paths.txt
report_checks -path_delay max -from [get_cells $nearest_hit_registers] -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $build/place_nearest_hit_paths.txt
report_design_area

set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "Placed timing at %s: worst slack %.3f ns, total negative slack %.3f ns" $timing_corner $wns $tns]

save_stage
write_verilog $build/place.v
