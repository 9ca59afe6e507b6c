# ================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_DIR)
set netlist  $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set threads  $::env(THREADS)

set kit      $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd

file mkdir $out_dir
set_thread_count $threads

# ================================================================
# Libraries
# ================================================================
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

# The kit flow's exclusions are barred, and so are the cells that
# layout adds itself. Scan flops come from the scan swap, and clock
# gates only from the RTL.
set excluded {*probe* *lpflow*}
set drc_list [open $kit/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells]
foreach cell [split [read $drc_list] "\n"] {
    if {$cell ne ""} { lappend excluded $cell }
}
close $drc_list
lappend excluded *__sdf* *__sedf* *__edf* *__dlclkp* \
                 *__clkbuf* *__clkinv* *__clkdly* *__dlygate* *__dlymetal*
set_dont_use -quiet $excluded

# ================================================================
# Design rules
# ================================================================
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Module names stay on every cell, for placement guides
set_keep_hierarchy -all -across

# ================================================================
# Sources
# ================================================================
set options [list -top $top]
foreach setting $::env(SYNTH_PARAMS) {
    lappend options -parameter $setting
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach setting $::env(SYNTH_DEFINES) {
        lappend options -define $setting
    }
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
if {[llength $::env(SYNTH_RESETS)]} {
    set_reset_inputs $::env(SYNTH_RESETS)
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates, clock inverters and reset test muxes stay,
# also where the enable is constant. Registers have no cell before
# synthesis and are passed over.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} continue
    if {[string match sky130_fd_sc_hd__sdlclkp* [get_property $cell ref_name]]
        || [string match sky130_fd_sc_hd__clkinv* [get_property $cell ref_name]]
        || [string match sky130_fd_sc_hd__mux2_* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# ================================================================
# Synthesis
# ================================================================
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# ================================================================
# Cell counts
# ================================================================
set logic 0
set buffers 0
set registers 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr logic
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} { incr buffers }
}
set registers [llength [all_registers -cells]]

set counts [open $out_dir/counts.txt w]
puts $counts [format "%-10s %s" cells     $logic]
puts $counts [format "%-10s %s" buffers   $buffers]
puts $counts [format "%-10s %s" registers $registers]
puts $counts [format "%-10s %.1f" area_um2 $area]
close $counts

write_netlist -flat -paths $netlist
