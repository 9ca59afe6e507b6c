# ================================================================
# repair.tcl  Corners and cells of the repair stages
# ================================================================

# Repair corners, each with its own cell and macro views. Estimates
# take the first corner's extraction rules, the slow one.
proc read_repair_corners {} {
    define_corners {*}$::repair_corners
    foreach corner $::repair_corners {
        read_liberty -corner $corner [cell_liberty $corner]
        if {[dict exists $::macro_libs $corner]} {
            foreach lib [dict get $::macro_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
        if {[dict exists $::repair_libs $corner]} {
            foreach {side lib} [dict get $::repair_libs $corner] {
                read_liberty -corner $corner -$side $lib
            }
        }
    }
    set_extraction_rules_file [rc_rules [lindex $::repair_corners 0]]
    set_cut_resistances
}

# Constraints once the tree is built, so that the port budgets count
# from the mean clock arrival
proc read_built_sdc {} {
    set ::clock_tree_built 1
    read_sdc constraints/$::level.sdc
    set_propagated_clock [all_clocks]
}

# Routed wires extracted with each corner's own rules, one SPEF each
proc extract_corners {name} {
    foreach corner $::repair_corners {
        extract_parasitics -ext_model_file [rc_rules $corner]
        write_spef $::build/${name}_$corner.spef
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}

# Worst setup and hold slack of each corner, printed and returned
proc report_corners {title} {
    set figures {}
    foreach corner $::repair_corners {
        set setup [worst_slack -max -corner $corner]
        set hold  [worst_slack -min -corner $corner]
        puts [format "%s at %s: setup %.3f ns, hold %.3f ns" $title $corner $setup $hold]
        dict set figures $corner [list $setup $hold]
    }
    puts [format "%s: worst setup %.3f ns, total negative setup %.3f ns, worst hold %.3f ns" \
              $title [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    return $figures
}

# Cells that repair may not use: the kit's list of cells with rule
# faults beside some neighbours (and2_0 breaks npc.2 against a buffer
# on its left), and cells of other supplies
proc barred_cells {} {
    set list [open $::kit/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells]
    set barred {}
    foreach name [split [read $list] "\n"] {
        if {$name ne ""} { lappend barred $name }
    }
    close $list
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[string match *__lpflow_* $name] || [string match *__probe* $name]} {
                lappend barred $name
            }
        }
    }
    return [lsort -unique $barred]
}

# Bars those cells and gives each instance of one the nearest allowed
# size of the same cell, to be legalized afterwards
proc bar_cells {} {
    set barred [barred_cells]
    set_dont_use $barred
    set db [ord::get_db]
    set replaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {$name ni $barred} continue
        if {![regexp {^(.*)_([0-9]+)$} $name -> base size]} {
            error "bar_cells: no size in $name"
        }
        set twin NULL
        foreach other {1 2 4 8} {
            if {"${base}_$other" in $barred} continue
            set twin [$db findMaster ${base}_$other]
            if {$twin ne "NULL"} break
        }
        if {$twin eq "NULL"} {
            error "bar_cells: [$inst getName] is a $name, with no allowed size"
        }
        $inst swapMaster $twin
        incr replaced
    }
    puts "Barred cells: [llength $barred] barred, $replaced instances resized"
}

# Cut obstructions over the li1 ports whose contact the cell layout
# holds but the LEF leaves out, so that the router puts no contact of
# its own beside it (ct.1_b). They are taken off again before saving.
proc guard_hidden_contacts {} {
    set block  [ord::get_db_block]
    set cut    [[[ord::get_db] getTech] findLayer mcon]
    set guards {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach {pattern pin} $::hidden_contacts {
            if {![string match $pattern [$master getName]]} continue
            set transform [$inst getTransform]
            foreach mpin [[$master findMTerm $pin] getMPins] {
                set layers [lmap box [$mpin getGeometry] { [$box getTechLayer] getName }]
                if {$layers ne [lsearch -all -inline $layers li1]} continue
                foreach box [$mpin getGeometry] {
                    set rect [$box getBox]
                    $transform apply $rect
                    lappend guards [odb::dbObstruction_create $block $cut \
                        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    puts "Hidden contacts: [llength $guards] li1 ports guarded"
    return $guards
}

proc release_guards {guards} {
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
    }
}
