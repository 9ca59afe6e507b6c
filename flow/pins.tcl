# ================================================================
# pins.tcl  Pin placement, and macro placement at the top
# ================================================================
source flow/setup.tcl

open_stage scan_swap

level_step

# Every port must be placed by now
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] is not placed"
    }
}

save_stage
