# ================================================================
# sdc.tcl  Resolved constraints of one mode for the hand-off
# ================================================================
source flow/setup.tcl
source flow/repair.tcl

set mode $::env(MODE)
set sdc  $::env(SDC)
set out  $::env(SDC_OUT)

# ================================================================
# Final netlist with its parasitics
# ================================================================
read_views
read_repair_corners
read_verilog $build/final.v
link_design $top
foreach corner $repair_corners {
    read_spef -corner $corner $build/final_$corner.spef
}

# ================================================================
# Constraints
# ================================================================
# Sign-off names the mode, and the top's SDC then holds the scan
# enable low in func. The budgets count from the register nearest
# the mean clock arrival of the routed tree, which is written out as
# a reference pin.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $out

# ================================================================
# Self-contained
# ================================================================
set channel [open $out]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text]} {
    error "sdc: $out still sources a file"
}
foreach command {create_clock set_input_delay set_output_delay} {
    if {![regexp -line "^$command " $text]} {
        error "sdc: $out has no $command"
    }
}
puts "sdc: $out written from $sdc, $mode mode"
