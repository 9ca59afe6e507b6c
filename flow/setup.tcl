# ================================================================
# setup.tcl  Kit, settings and checkpoints for every stage
# ================================================================

set level   $::env(LEVEL)
set stage   $::env(STAGE)
set build   $::env(BUILD_ROOT)/$level
set threads $::env(THREADS)

set_thread_count $threads
file mkdir $build

# ================================================================
# Kit
# ================================================================
set kit      $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set site     unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# Corner name, role and extraction rules. At 1.60 V the cells are
# slowest cold, so the slow role has a corner at each end of the range.
set corners {
    ss_100C_1v60 slow    max
    ss_n40C_1v60 slow    max
    ss_n40C_1v76 slow    max
    tt_025C_1v80 typical nom
    ff_n40C_1v95 fast    min
}

proc cell_liberty {corner} {
    return $::kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

proc rc_rules {corner} {
    foreach {name role rc} $::corners {
        if {$name eq $corner} {
            return $::kit/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        }
    }
    error "unknown corner $corner"
}

# Views of macros and hardened blocks, set by the level's settings.
# A corner's split views give max and min timing each a file.
set macro_lefs {}
set macro_libs {}
set repair_libs {}

source flow/$level/settings.tcl

# ================================================================
# Procedures
# ================================================================
proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# One corner a session, so that no view mixes corners
proc read_corner {corner} {
    read_liberty [cell_liberty $corner]
    if {[dict exists $::macro_libs $corner]} {
        foreach lib [dict get $::macro_libs $corner] {
            read_liberty $lib
        }
    }
    if {[dict exists $::repair_libs $corner]} {
        foreach {side lib} [dict get $::repair_libs $corner] {
            read_liberty -$side $lib
        }
    }
    set_extraction_rules_file [rc_rules $corner]
    set_cut_resistances
}

# The technology LEF gives no cut resistance, so the extractor would
# guess it from the cut size. The kit's contact and via resistances
# (ohm a cut) are set instead, as sign-off's extraction assumes them.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    if {$tech eq "NULL"} {
        return
    }
    foreach {name ohms} $::cut_resistances {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "set_cut_resistances: no layer $name"
        }
        $layer setResistance $ohms
    }
}

proc open_stage {previous} {
    read_db $::build/$previous.odb
}

proc save_stage {} {
    write_db  $::build/$::stage.odb
    write_def $::build/$::stage.def
}

# The level's own part of a stage, where it has one
proc level_step {} {
    set script flow/$::level/$::stage.tcl
    if {[file exists $script]} {
        uplevel #0 [list source $script]
    }
}

# Every cell, tap and later buffer on the two supply nets
proc connect_supplies {} {
    add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
    add_global_connection -net VPWR -pin_pattern {^VPB$}  -power
    add_global_connection -net VGND -pin_pattern {^VGND$} -ground
    add_global_connection -net VGND -pin_pattern {^VNB$}  -ground
    global_connect
}

# Scan twin of a flip-flop master, or empty for any other cell
proc scan_twin {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+)_([0-9]+)$} $master -> prefix enable kind size]} {
        return ""
    }
    set base $prefix[expr {$enable eq "e" ? "se" : "s"}]$kind
    foreach name [list ${base}_$size ${base}_1] {
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            return $name
        }
    }
    error "$master has no scan twin in the library"
}
