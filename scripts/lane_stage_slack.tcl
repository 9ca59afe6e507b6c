# ================================================================
# lane_stage_slack.tcl  Worst setup slack into each lane stage register
# ================================================================
# DEF and SPEF name a sign-off run's final layout and its parasitics
# at ss_100C_1v60, for example build/signoff/spc_slice/layout/final.def
# and build/signoff/spc_slice/parasitics/ss_100C_1v60.spef.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_def $::env(DEF)
read_spef $::env(SPEF)
source constraints/spc_slice.sdc
set_propagated_clock [all_clocks]

foreach register {stage1_key stage2_key stage3_bend} {
    set pins {}
    foreach pin [get_pins -hierarchical */D] {
        if {[string match "*u_lane.$register*" [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        puts "FAIL no endpoint of $register"
        exit 1
    }
    set path [find_timing_paths -to $pins -path_delay max]
    puts [format "%s: %d endpoints, worst setup slack %.3f ns at %s" $register [llength $pins] \
              [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
