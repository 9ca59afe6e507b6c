# ================================================================
# flat_timing.tcl  Top and slices timed flat, one corner and mode
# ================================================================

# ================================================================
# Summary of every corner and mode
# ================================================================
# Run in plain Tcl after the sessions, it joins their group tables.
if {[info exists ::env(SUMMARY)]} {
    set out     $::env(CHECK_DIR)
    set corners {ss_100C_1v60 ff_n40C_1v95}
    set slacks  [dict create]
    set rows    {}
    foreach mode {func shift} {
        foreach corner $corners {
            set file $out/${corner}_$mode.groups.tsv
            if {![file readable $file]} {
                puts "FAIL no group table $file"
                exit 1
            }
            set channel [open $file]
            gets $channel
            while {[gets $channel line] >= 0} {
                lassign [split $line \t] instance group setup hold
                if {$hold eq ""} {
                    puts "FAIL unread line in $file: $line"
                    exit 1
                }
                if {[lsearch -exact $rows [list $instance $group]] < 0} {
                    lappend rows [list $instance $group]
                }
                dict set slacks $mode $instance $group $corner [list $setup $hold]
            }
            close $channel
        }
    }
    set summary [open $out/summary.txt w]
    foreach mode {func shift} {
        puts $summary "Worst slack (ns) through each slice port group, $mode mode"
        puts $summary [format "%-9s %-9s %10s %10s %10s %10s" instance group "setup ss" "hold ss" "setup ff" "hold ff"]
        foreach row $rows {
            lassign $row instance group
            set values {}
            foreach corner $corners {
                lappend values {*}[dict get $slacks $mode $instance $group $corner]
            }
            puts $summary [format "%-9s %-9s %10s %10s %10s %10s" $instance $group {*}$values]
        }
        puts $summary ""
    }

    # Budget use at the slice pins
    set uses [dict create]
    set rows {}
    foreach mode {func shift} {
        foreach corner $corners {
            set file $out/${corner}_$mode.budgets.tsv
            if {![file readable $file]} {
                puts "FAIL no budget table $file"
                exit 1
            }
            set channel [open $file]
            gets $channel
            while {[gets $channel line] >= 0} {
                lassign [split $line \t] instance group direction late early pins
                if {$pins eq ""} {
                    puts "FAIL unread line in $file: $line"
                    exit 1
                }
                if {[lsearch -exact $rows [list $instance $group $direction]] < 0} {
                    lappend rows [list $instance $group $direction]
                }
                dict set uses $mode $instance $group $direction $corner [list $late $early]
            }
            close $channel
        }
    }
    foreach mode {func shift} {
        puts $summary "Budget use (ns) at the slice pins from the slice's register mean, $mode mode"
        puts $summary [format "%-9s %-9s %-6s %10s %10s %10s %10s" instance group pins "max ss" "min ss" "max ff" "min ff"]
        foreach row $rows {
            lassign $row instance group direction
            set values {}
            foreach corner $corners {
                lappend values {*}[dict get $uses $mode $instance $group $direction $corner]
            }
            puts $summary [format "%-9s %-9s %-6s %10s %10s %10s %10s" $instance $group $direction {*}$values]
        }
        puts $summary ""
    }
    close $summary
    set channel [open $out/summary.txt]
    puts -nonewline [read $channel]
    close $channel
    exit
}

set ::env(LEVEL) spc_top
if {[info exists ::env(ESTIMATE_LEVEL)]} {
    set ::env(LEVEL) $::env(ESTIMATE_LEVEL)
}
set ::env(STAGE) flat_timing
source flow/setup.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(CHECK_DIR)
set name   ${corner}_$mode
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc note {text} {
    puts "     $text"
}

file mkdir $out
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# ================================================================
# Parasitics estimated from a placed database
# ================================================================
# Before routing, each level's parasitics come from its placement.
# This session writes them and ends.
if {[info exists ::env(ESTIMATE_LEVEL)]} {
    read_db $::env(ESTIMATE_FROM)
    read_corner $corner
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
    exit
}

# ================================================================
# Inputs
# ================================================================
set top_netlist   $::env(TOP_NETLIST)
set slice_netlist $::env(SLICE_NETLIST)
set top_spef      [string map [list % $corner] $::env(TOP_SPEF)]
set slice_spef    [string map [list % $corner] $::env(SLICE_SPEF)]
set sdc           [dict get {func constraints/spc_top.sdc shift constraints/spc_top.shift.sdc} $mode]
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
    if {![file readable $file]} {
        error "flat_timing: no file $file"
    }
}
note "top     $top_netlist, $top_spef"
note "slices  $slice_netlist, $slice_spef"

# ================================================================
# Design
# ================================================================
# The slices are linked from their netlist, not from their abstract,
# so that every path inside them is timed with the top.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    if {![string match *spc_slice* [file tail $lef]]} {
        read_lef $lef
    }
}
read_liberty [cell_liberty $corner]
foreach lib [dict get $macro_libs $corner] {
    if {![string match *spc_slice* [file tail $lib]]} {
        read_liberty $lib
    }
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier $top

# ================================================================
# Constraints
# ================================================================
# The top's SDC holds the scan controls by case analysis only when
# the mode is named, as sign-off names it.
set ::env(SIGNOFF_MODE) $mode
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}

# The top's port budgets count from the mean clock arrival at the top's
# own registers (specification, section 9.1), as sign-off reads the top
# with the slices by their views. The SDC's reference register is
# therefore chosen here among the top's registers alone, each time the
# SDC loads its arrival procedures.
rename source ::flat_source
proc source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[string match */sdc.tcl [lindex $args end]] && [info commands ::clock_arrival::sinks] ne ""} {
        catch {rename ::clock_arrival::all_sinks {}}
        rename ::clock_arrival::sinks ::clock_arrival::all_sinks
        proc ::clock_arrival::sinks {clock} {
            set found {}
            dict for {corner pins} [::clock_arrival::all_sinks $clock] {
                dict for {pin time} $pins {
                    if {![string match u_slice*/* [get_full_name $pin]]} {
                        dict set found $corner $pin $time
                    }
                }
            }
            return $found
        }
        incr ::top_reference_loads
    }
    return $result
}
set top_reference_loads 0
read_sdc $sdc
if {$top_reference_loads == 0} {
    error "flat_timing: the SDC loaded no arrival procedures, so the top reference was not set"
}
note "port budgets count from the top's own register mean ($top_reference_loads loads)"

if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# ================================================================
# Parasitics
# ================================================================
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set annotation [open $out/$name.annotation.txt w]
puts $annotation $text
close $annotation
# Constants, from a tie cell or through buffers and inverters from
# one, and drivers without a load, such as unused SRAM outputs and
# unread input bits, need no parasitics and are left out.
proc is_constant {pin} {
    for {set step 0} {$step < 20} {incr step} {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *__conb_* $cell]} {
            return 1
        }
        if {![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} $cell]} {
            return 0
        }
        set input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {[llength $pin] != 1} {
            return 0
        }
    }
    return 0
}

proc needs_parasitics {name} {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        if {[is_constant $driver]} {
            return 0
        }
    } else {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        error "flat_timing: unknown driver $name in the annotation report"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

set counts 0
set missing {}
foreach line [split $text \n] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line]} {
        incr counts
    } elseif {[regexp {^ +(\S+)$} $line -> driver]} {
        if {[needs_parasitics $driver]} {
            lappend missing $driver
        }
    } elseif {[string trim $line] ne ""} {
        error "flat_timing: unread line in the annotation report: $line"
    }
}
if {$counts != 2} {
    fail "the annotation report lacks its counts of unannotated drivers"
} elseif {[llength $missing]} {
    fail "[llength $missing] drivers have no or partial parasitics, such as [lindex $missing 0]"
} else {
    note "every loaded driver has parasitics"
}

# ================================================================
# Whole design
# ================================================================
set setup [worst_slack -max]
set hold  [worst_slack -min]
note [format "worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
if {$setup < 0} {
    fail [format "setup slack %.3f ns at %s in %s" $setup $corner $mode]
}
if {$hold < 0} {
    fail [format "hold slack %.3f ns at %s in %s" $hold $corner $mode]
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/$name.setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $out/$name.hold.txt
check_setup -unconstrained_endpoints -verbose > $out/$name.unconstrained.txt

# ================================================================
# Slice port groups
# ================================================================
set groups {
    cluster  clu_*
    left     left_*
    right    right_*
    stub     stub_*
    crossing bx_*
    config   cfg_*
    reset    rst_n
    scan     scan_*
}

# The end slices have a tied input and an open output on their outer
# edge, so those two groups carry no path there. In func the scan
# enable is held low, which leaves the scan ports untimed.
set untimed {u_slice0 left u_slice3 right}
set untimed_in_func {scan}

proc worst {pins delay} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set table [open $out/$name.groups.tsv w]
puts $table [join {instance group setup hold} \t]
puts [format "     %-9s %-9s %9s %9s" instance group setup hold]
foreach slice $slices {
    foreach {group pattern} $groups {
        set pins [get_pins -quiet $slice/$pattern]
        if {![llength $pins]} {
            fail "$slice has no pins $pattern"
            continue
        }
        set setup [worst $pins max]
        set hold  [worst $pins min]
        set tied [expr {[lsearch -exact [lmap {instance side} $untimed {list $instance $side}] [list $slice $group]] >= 0}]
        set expected_untimed [expr {$tied || ($mode eq "func" && $group in $untimed_in_func)}]
        foreach kind {setup hold} {
            set slack [set $kind]
            if {$slack eq ""} {
                # Case analysis in shift may leave a group untimed
                if {!$expected_untimed && $mode eq "func"} {
                    fail "$slice $group has no timed $kind path"
                }
                set $kind [expr {$tied ? "tied" : "-"}]
            } elseif {$slack < 0} {
                fail [format "%s %s %s slack %.3f ns" $slice $group $kind $slack]
            }
        }
        set row [list $slice $group]
        foreach slack [list $setup $hold] {
            lappend row [if {$slack in {- tied}} {string cat $slack} {format %.3f $slack}]
        }
        puts $table [join $row \t]
        puts [format "     %-9s %-9s %9s %9s" {*}$row]
    }
}
close $table

# ================================================================
# Budget use at the slice pins
# ================================================================
# What each context takes of the slice port budgets, counted like the
# slice's own constraints from the mean clock arrival at the slice's
# registers. An input's figure is its arrival at the first cell inside
# the slice, an output's the time the outside needs from the last cell
# inside, so both carry the wire on either side of the pin.
# The outputs count the slice's own uncertainties, from its SDC.
set clock_period [get_property [get_clocks clk] period]
set slice_sdc [dict get {func constraints/spc_slice.sdc shift constraints/spc_slice.shift.sdc} $mode]
set channel [open $slice_sdc]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^set_clock_uncertainty -setup +([0-9.]+) } $sdc_text -> setup_margin]
    || ![regexp -line {^set_clock_uncertainty -hold +([0-9.]+) } $sdc_text -> hold_margin]} {
    error "flat_timing: no clock uncertainty in $slice_sdc"
}

set sinks [::clock_arrival::all_sinks clk]
if {[dict size $sinks] != 1} {
    error "flat_timing: expected the clock arrivals of one corner, found [dict keys $sinks]"
}
set arrivals [lindex [dict values $sinks] 0]
foreach slice $slices {
    set times {}
    dict for {pin time} $arrivals {
        if {[string match $slice/* [get_full_name $pin]]} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "flat_timing: no register clock arrivals in $slice"
    }
    set reference($slice) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "%s register mean clock arrival %.3f ns (%d registers)" $slice $reference($slice) [llength $times]]
}

# Arrival and required time where the paths cross the slice edge: at
# the input buffers behind an input pin, at the output buffer ahead of
# an output pin
proc edge_cells {pin slice direction} {
    set inner [get_nets -quiet $slice/[get_property $pin name]]
    if {![llength $inner]} {
        error "flat_timing: no net inside $slice for [get_full_name $pin]"
    }
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $inner -filter "direction == $direction"] {
        if {![get_property $leaf is_hierarchical] && [string match $slice/* [get_full_name $leaf]]} {
            lappend leaves $leaf
        }
    }
    return $leaves
}

proc crossing_times {pin slice direction delay} {
    set kind [dict get {input arrival output required} $direction]
    set times {}
    foreach leaf [edge_cells $pin $slice $direction] {
        set time [get_property $leaf ${kind}_$delay]
        if {$time ne "" && abs($time) < 1e6} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    set pick [expr {($direction eq "input") == ($delay eq "max") ? "max" : "min"}]
    return [tcl::mathfunc::$pick {*}$times]
}

set budgets [open $out/$name.budgets.tsv w]
puts $budgets [join {instance group direction max min pins} \t]
foreach slice $slices {
    foreach {group pattern} $groups {
        foreach direction {input output} {
            set pins [get_pins -quiet $slice/$pattern -filter "direction == $direction"]
            if {![llength $pins]} {
                continue
            }
            set worst_max ""
            set worst_min ""
            foreach pin $pins {
                set late [crossing_times $pin $slice $direction max]
                if {$late ne ""} {
                    set used [expr {$direction eq "input" ? $late - $reference($slice)
                                    : $reference($slice) + $clock_period - $setup_margin - $late}]
                    if {$worst_max eq "" || $used > $worst_max} {
                        set worst_max $used
                    }
                }
                set early [crossing_times $pin $slice $direction min]
                if {$early ne ""} {
                    set used [expr {$direction eq "input" ? $early - $reference($slice)
                                    : $reference($slice) + $hold_margin - $early}]
                    if {$worst_min eq "" || $used < $worst_min} {
                        set worst_min $used
                    }
                }
            }
            set row [list $slice $group $direction]
            foreach used [list $worst_max $worst_min] {
                lappend row [if {$used eq ""} {string cat -} {format %.3f $used}]
            }
            lappend row [llength $pins]
            puts $budgets [join $row \t]
            note [format "budget use %-9s %-9s %-6s max %7s min %7s" {*}[lrange $row 0 4]]
        }
    }
}
close $budgets

if {[llength $failures]} {
    puts "Flat timing $name: [llength $failures] failures"
    exit 1
}
puts "Flat timing $name: met"
