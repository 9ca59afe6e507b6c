# ================================================================
# plant_faults.tcl  Faulty copy of a placed level
# ================================================================
set build  $::env(BUILD_ROOT)/$::env(LEVEL)
set fault  $::env(FAULT)
file mkdir $build/faults

read_db $build/place.odb
set block [ord::get_db_block]

switch $fault {
    pin_moved {
        # Exchange pin moved to the bottom edge
        set x [expr {0.23 + 20 * 0.46}]
        place_pin -pin_name {left_in[0]} -layer met2 -location [list $x 0.5] \
            -pin_size {0.28 1.0} -force_to_die_boundary
    }
    plain_flop {
        # One scan flop swapped back to its plain twin
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regsub {^sky130_fd_sc_hd__sdf} $master {sky130_fd_sc_hd__df} plain]} continue
            set plain_master [[ord::get_db] findMaster $plain]
            if {$plain_master eq "NULL"} continue
            set name [$inst getName]
            set location [$inst getLocation]
            set connections {}
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {SCD SCE} || [$iterm getNet] eq "NULL"} continue
                lappend connections $pin [$iterm getNet]
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $plain_master $name]
            foreach {pin net} $connections {
                [$inst findITerm $pin] connect $net
            }
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            puts "Planted: [$inst getName] is now $plain"
            break
        }
    }
    wide_channel {
        # The second slice moved 6 um to the right, so the channel to its
        # left is wider than the plan allows
        set inst  [$block findInst u_slice1]
        set place [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[lindex $place 0] + 6 * [$block getDbUnitsPerMicron]}] [lindex $place 1]
    }
    sram_reset {
        # The register behind an SRAM's first address bit given an
        # asynchronous reset, from the net that resets another register
        set reset_net "NULL"
        foreach inst [$block getInsts] {
            set pin [$inst findITerm RESET_B]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set reset_net [$pin getNet]
                break
            }
        }
        set target "NULL"
        foreach inst [$block getInsts] {
            if {[string match sky130_sram* [[$inst getMaster] getName]]} {
                set net [[$inst findITerm {addr0[0]}] getNet]
                break
            }
        }
        while {$target eq "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {[string match *df* [[$driver getMaster] getName]]} {
                set target $driver
                break
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    break
                }
            }
        }
        if {$reset_net eq "NULL"} {
            error "plant_faults: no reset net found"
        }

        set name        [$target getName]
        set location    [$target getLocation]
        set connections {}
        foreach iterm [$target getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $target
        set target [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_1] $name]
        foreach {pin net} $connections {
            [$target findITerm $pin] connect $net
        }
        [$target findITerm RESET_B] connect $reset_net
        $target setLocation {*}$location
        $target setPlacementStatus PLACED
        puts "Planted: $name now has an asynchronous reset"
    }
    default {
        error "plant_faults: unknown fault $fault"
    }
}

write_db $build/faults/$fault.odb
