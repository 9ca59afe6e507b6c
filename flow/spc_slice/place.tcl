# ================================================================
# place.tcl  Lane columns and the candidate band
# ================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set left      [expr {double([$core xMin]) / $dbu}]
set right     [expr {double([$core xMax]) / $dbu}]
set bottom    [expr {double([$core yMin]) / $dbu}]
set top_edge  [expr {double([$core yMax]) / $dbu}]
set row_height 2.72

proc cell_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc on_rows {y} {
    expr {$::bottom + round(($y - $::bottom) / $::row_height) * $::row_height}
}

proc add_region {name boxes insts} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# ================================================================
# Cells by hierarchical name
# ================================================================
set lanes          {}
set lane_area      {}
set candidates     {}
set candidate_area 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $lane_pattern $name -> lane]} {
        if {![dict exists $lanes $lane]} {
            dict set lane_area $lane 0.0
        }
        dict lappend lanes $lane $inst
        dict set lane_area $lane [expr {[dict get $lane_area $lane] + [cell_area $inst]}]
    } elseif {[regexp $candidate_pattern $name] && [regexp {__s?e?df} [[$inst getMaster] getName]]} {
        lappend candidates $inst
        set candidate_area [expr {$candidate_area + [cell_area $inst]}]
    }
}
if {![dict size $lanes] || ![llength $candidates]} {
    error "place: no lane or candidate register cells match the settings' patterns"
}

# ================================================================
# Candidate band
# ================================================================
# Every candidate fans out to every lane, so the candidate registers
# sit in a band across the middle, with the lanes in columns above
# and below it. Regions are closed to other cells, so each is sized
# from its cells at the guide density and leaves free rows around it
# for buffers and the rest of the logic.
set core_width  [expr {$right - $left}]
set middle      [expr {($bottom + $top_edge) / 2}]

set band_height [expr {$candidate_area / ($core_width * $guide_density)}]
set band_low    [on_rows [expr {$middle - $band_height / 2}]]
set band_high   [on_rows [expr {$middle + $band_height / 2 + $row_height}]]
add_region candidate_band [list [list $left $band_low $right $band_high]] $candidates

# ================================================================
# Lane columns
# ================================================================
# Each lane fills most of its pitch, half above and half below the
# band, so that its logic stays close to the candidates. The rows
# beyond the columns hold the input registers under the cluster pins
# at the top, and the queue and register logic at the bottom.
set lane_count [dict size $lanes]
set pitch      [expr {$core_width / $lane_count}]
set width      [expr {$column_share * $pitch}]

foreach lane [lsort -integer [dict keys $lanes]] {
    set half   [expr {[dict get $lane_area $lane] / ($width * $guide_density) / 2}]
    set low    [on_rows [expr {$band_low - $band_gap - $half - $row_height / 2}]]
    set high   [on_rows [expr {$band_high + $band_gap + $half + $row_height / 2}]]
    if {$low < $bottom || $high > $top_edge} {
        error [format "place: lane %s does not fit a column %.1f um wide" $lane $width]
    }
    set centre [expr {$left + ($lane + 0.5) * $pitch}]
    set x1 [expr {$centre - $width / 2}]
    set x2 [expr {$centre + $width / 2}]
    add_region lane_$lane [list [list $x1 $low $x2 [on_rows [expr {$band_low - $band_gap}]]] \
                                [list $x1 [on_rows [expr {$band_high + $band_gap}]] $x2 $high]] \
        [dict get $lanes $lane]
    puts [format "Lane %s: %.0f um2 in a column %.1f um wide, rows %.2f to %.2f um" \
              $lane [dict get $lane_area $lane] $width $low $high]
}

puts [format "Candidate band: %d registers, %.0f um2, rows %.2f to %.2f um" \
          [llength $candidates] $candidate_area $band_low $band_high]
