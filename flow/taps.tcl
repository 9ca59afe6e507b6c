# ================================================================
# taps.tcl  Well taps
# ================================================================
source flow/setup.tcl

open_stage pdn

# A level with macros places its own taps around them
if {[file exists flow/$level/taps.tcl]} {
    level_step
} else {
    tapcell -distance $tap_distance -tapcell_master $tap_cell
}
connect_supplies

save_stage
