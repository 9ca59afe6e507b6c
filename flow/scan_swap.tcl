# ================================================================
# scan_swap.tcl  Flip-flops replaced by their scan twins
# ================================================================
source flow/setup.tcl

open_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the design has no scan_en net"
}

# Each flop keeps its name and connections. Its scan data input reads
# its own output until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin [$master getName]]
    if {$twin eq ""} continue

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr swapped
}

# Anything left unswapped would miss the chains
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $name]} {
        error "scan_swap: [$inst getName] is still a $name"
    }
}
puts "Scan swap: $swapped flip-flops"

save_stage
