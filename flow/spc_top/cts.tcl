# ================================================================
# cts.tcl  Top clock tree, slice and SRAM latency, repair
# ================================================================
source flow/setup.tcl
source flow/repair.tcl

open_stage scan_stitch
read_repair_corners
read_sdc constraints/$level.sdc
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# ================================================================
# Clock tree
# ================================================================
# The slices' routed views give their own insertion delay, so the tree
# clocks their pins that much ahead of the top's registers. The SRAMs
# have none and are balanced with the registers.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew \
    -sink_clustering_size $cts_cluster_size
connect_supplies
detailed_placement

# ================================================================
# Timing repair
# ================================================================
# The port budgets are set again against the built tree
read_built_sdc
estimate_parasitics -placement
report_corners "Clock tree"

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement

# ================================================================
# Latency at the slices and SRAMs
# ================================================================
# Arrivals at the slow corner. The edge exchange between slices holds
# only while their clock pins stay within the skew that the slice
# budgets allow.
estimate_parasitics -placement
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {__s?e?df} [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
        lappend registers [get_property $pin arrival_max_rise]
    }
}
set registers [lsort -real $registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "Clock latency of %d registers: %.3f to %.3f ns, mean %.3f ns" \
          [llength $registers] [lindex $registers 0] [lindex $registers end] $mean]

set slice_arrivals {}
foreach name $slice_row {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    lappend slice_arrivals $arrival
    puts [format "Clock latency at %s/clk: %.3f ns" $name $arrival]
}
set slice_spread [expr {[tcl::mathfunc::max {*}$slice_arrivals] - [tcl::mathfunc::min {*}$slice_arrivals]}]
puts [format "Slice clock pins lie %.3f ns apart, against %.3f ns allowed" $slice_spread $slice_clock_skew]

foreach name $sram_row {
    foreach pin {clk0 clk1} {
        set arrival [get_property [get_pins ${name}*/$pin] arrival_max_rise]
        puts [format "Clock latency at %s/%s: %.3f ns, %+.3f ns from the register mean" $name $pin $arrival [expr {$arrival - $mean}]]
    }
}

# ================================================================
# Reports
# ================================================================
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $build/cts_hold_paths.txt
report_checks -path_delay max -from [get_cells $nearest_hit_registers] -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $build/cts_nearest_hit_paths.txt
report_design_area
report_corners "Repaired"

if {$slice_spread > $slice_clock_skew} {
    error [format "cts: slice clock pins lie %.3f ns apart, over %.3f ns" $slice_spread $slice_clock_skew]
}

save_stage
