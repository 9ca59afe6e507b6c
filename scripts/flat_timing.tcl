# ================================================================
# flat_timing.tcl  Top and slices timed flat, one corner and mode
# ================================================================

# ================================================================
# Summary of every corner and mode
# ================================================================
# Run in plain Tcl after the sessions, it joins their group tables.
if {[info exists ::env(SUMMARY)]} {
    set out $::env(CHECK_DIR)
    if {![info exists ::env(FLAT_CORNERS)] || ![llength $::env(FLAT_CORNERS)]} {
        puts "FAIL no corners named in FLAT_CORNERS for the summary"
        exit 1
    }
    set corners $::env(FLAT_CORNERS)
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

    # Each corner heads a pair of columns
    proc heading {names width} {
        set text ""
        foreach name $names {
            append text [format " %${width}s" $name]
        }
        return $text
    }

    proc figures {values width} {
        set text ""
        foreach value $values {
            append text [format " %${width}s" $value]
        }
        return $text
    }

    set summary [open $out/summary.txt w]
    foreach mode {func shift} {
        puts $summary "Worst slack (ns) through each slice port group, $mode mode"
        puts $summary [format "%-9s %-9s" "" ""][heading $corners 21]
        puts $summary [format "%-9s %-9s" instance group][figures [lrepeat [llength $corners] setup hold] 10]
        foreach row $rows {
            lassign $row instance group
            set values {}
            foreach corner $corners {
                if {![dict exists $slacks $mode $instance $group $corner]} {
                    puts "FAIL no $mode slack of $instance $group at $corner"
                    exit 1
                }
                lappend values {*}[dict get $slacks $mode $instance $group $corner]
            }
            puts $summary [format "%-9s %-9s" $instance $group][figures $values 10]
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
                set fields [split $line \t]
                if {[llength $fields] != 8} {
                    puts "FAIL unread line in $file: $line"
                    exit 1
                }
                lassign $fields instance group direction late late_budget early early_budget pins
                if {[lsearch -exact $rows [list $instance $group $direction]] < 0} {
                    lappend rows [list $instance $group $direction]
                }
                dict set uses $mode $instance $group $direction $corner [list $late $early $late_budget $early_budget]
            }
            close $channel
        }
    }

    # A budget shows once where every corner names the same, else one
    # a corner, joined by a slash. A row whose use passes its budget at
    # any corner is marked over.
    foreach mode {func shift} {
        puts $summary "Budget use (ns) at the slice pins from the slice's register mean, against the slice budgets, $mode mode"
        puts $summary [format "%-9s %-9s %-6s" "" "" ""][heading $corners 17]
        puts $summary [format "%-9s %-9s %-6s" instance group pins][figures [lrepeat [llength $corners] max min] 8][format " %10s %10s" "budget max" "budget min"]
        foreach row $rows {
            lassign $row instance group direction
            set values {}
            set late_budgets {}
            set early_budgets {}
            set state ""
            foreach corner $corners {
                if {![dict exists $uses $mode $instance $group $direction $corner]} {
                    puts "FAIL no $mode budget use of $instance $group $direction at $corner"
                    exit 1
                }
                lassign [dict get $uses $mode $instance $group $direction $corner] late early late_budget early_budget
                lappend values $late $early
                lappend late_budgets $late_budget
                lappend early_budgets $early_budget
                if {($late ne "-" && $late > $late_budget) || ($early ne "-" && $early < $early_budget)} {
                    set state over
                }
            }
            set shown {}
            foreach list [list $late_budgets $early_budgets] {
                set known [lsort -unique [lsearch -all -inline -not -exact $list -]]
                if {[llength $known] > 1} {
                    lappend shown [join $list /]
                } else {
                    lappend shown [lindex [concat $known -] 0]
                }
            }
            set line [format "%-9s %-9s %-6s" $instance $group $direction][figures $values 8][format " %10s %10s  %s" {*}$shown $state]
            puts $summary [string trimright $line]
        }
        puts $summary ""
    }

    # Half-cycle paths
    set format "%-12s %-4s %-4s %-5s %8s  %s"
    foreach mode {func shift} {
        puts $summary "Worst paths between the two edges of clk, $mode mode"
        puts $summary [format $format corner from to check "slack" path]
        foreach corner $corners {
            set file $out/${corner}_$mode.half.tsv
            if {![file readable $file]} {
                puts "FAIL no half-cycle table $file"
                exit 1
            }
            set channel [open $file]
            gets $channel
            set found 0
            while {[gets $channel line] >= 0} {
                set fields [split $line \t]
                if {[llength $fields] != 6} {
                    puts "FAIL unread line in $file: $line"
                    exit 1
                }
                lassign $fields launch capture check slack start end
                puts $summary [format $format $corner $launch $capture $check $slack "$start to $end"]
                incr found
            }
            close $channel
            if {$found != 4} {
                puts "FAIL $file holds $found half-cycle paths, not 4"
                exit 1
            }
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
set session ${corner}_$mode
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
if {[info exists ::env(TOP_SDC)]} {
    set sdc $::env(TOP_SDC)
}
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

# The SDC's port budgets count from the register nearest the mean clock
# arrival, which the SDC finds when it is read. The parasitics are read
# before it, so that the register is found on the extracted clock wires,
# and again after it, which times the loads that it sets.
proc read_parasitics {} {
    read_spef $::top_spef
    foreach slice $::slices {
        read_spef -path $slice $::slice_spef
    }
}
read_parasitics

# ================================================================
# Constraints
# ================================================================
# The top's SDC holds the scan controls by case analysis only when
# the mode is named, as sign-off names it. The corner's role is named
# too, with the corner's name, by which the SDC scales the SRAM views
# as sign-off does at this corner.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
foreach {corner_name corner_role rules} $corners {
    if {$corner_name eq $corner} {
        set ::env(SIGNOFF_ROLE) $corner_role
    }
}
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

# The SDC adds the SRAMs' hold margin to the uncertainty at their
# clock pins at the fast corner, one pin for each port of the six
if {$::env(SIGNOFF_ROLE) eq "fast"} {
    if {![info exists ::sram_hold_margin] || ![info exists ::sram_clock_pins] || [llength $::sram_clock_pins] != 12} {
        error "flat_timing: the SDC left no SRAM hold margin on the twelve macro clock pins"
    }
    note "SRAM hold checks take $::sram_hold_margin ns more uncertainty at [llength $::sram_clock_pins] clock pins"
}

if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# ================================================================
# Parasitics
# ================================================================
read_parasitics

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set annotation [open $out/$session.annotation.txt w]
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
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/$session.setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $out/$session.hold.txt
check_setup -unconstrained_endpoints -verbose > $out/$session.unconstrained.txt

# ================================================================
# Half-cycle paths
# ================================================================
# Paths between the two edges of clk, at the hit buffers and the
# tables, carry the high phase bound in their uncertainty. Both
# directions exist in both modes, so a missing one fails.
set half [open $out/$session.half.tsv w]
puts $half [join {launch capture check slack startpoint endpoint} \t]
set half_report [open $out/$session.half.txt w]
close $half_report
foreach {launch capture} {rise fall fall rise} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -${launch}_from [get_clocks clk] -${capture}_to [get_clocks clk] \
                      -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "no $check path from the $launch to the $capture edge of clk"
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set start_pin [get_full_name [get_property $end startpoint]]
        set end_pin [get_full_name [get_property $end endpoint]]
        puts $half [join [list $launch $capture $check [format %.3f $slack] $start_pin $end_pin] \t]
        note [format "half cycle %-4s to %-4s %-5s %7.3f ns %s to %s" $launch $capture $check $slack $start_pin $end_pin]
        if {$slack < 0} {
            fail [format "%s slack %.3f ns from the %s to the %s edge of clk at %s in %s" $check $slack $launch $capture $corner $mode]
        }
        report_checks -${launch}_from [get_clocks clk] -${capture}_to [get_clocks clk] -path_delay $delay \
            -format full_clock_expanded -digits 3 >> $out/$session.half.txt
    }
}
close $half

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

set table [open $out/$session.groups.tsv w]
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
# Slice port budgets
# ================================================================
# The slice's SDC runs in a safe interpreter, in which the commands
# below only record their arguments. Any other command, and any option
# not listed, stops the reading and fails the check, so that no
# constraint that could move a budget is passed over. The sign-off
# helper is not sourced, and at_mean_arrival gives the bare clock,
# since every use below counts from the slice's register mean.
set slice_sdc [dict get {func constraints/spc_slice.sdc shift constraints/spc_slice.shift.sdc} $mode]
if {[info exists ::env(SLICE_SDC)]} {
    set slice_sdc $::env(SLICE_SDC)
}

proc sdc_objects {kind args} {
    if {$kind in {all_inputs all_outputs}} {
        if {[llength $args]} {
            error "$kind $args: no options are read"
        }
        return [list $kind]
    }
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
        error "$kind $args: only a list of names is read"
    }
    return [list $kind {*}[lindex $args 0]]
}

proc sdc_source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
        error "source $file: only the sign-off helper may be sourced"
    }
}

proc sdc_reference {clock} {
    return [list -clock $clock]
}

proc sdc_ignored {command args} {
    lappend ::sdc_records [list $command {*}$args]
}

proc sdc_delay {command args} {
    set clock ""
    set sides {}
    set value ""
    set objects ""
    while {[llength $args]} {
        set args [lassign $args word]
        if {$word eq "-clock"} {
            set args [lassign $args clock]
        } elseif {$word in {-max -min}} {
            lappend sides [string range $word 1 end]
        } elseif {[string is double -strict $word] && $value eq ""} {
            set value $word
        } elseif {[string match -* $word]} {
            error "$command: option $word is not read"
        } elseif {$objects eq "" && [lindex $word 0] in {get_ports all_inputs all_outputs}} {
            set objects $word
        } else {
            error "$command: unread argument $word"
        }
    }
    if {$clock ne "clk" || $value eq "" || $objects eq ""} {
        error "$command: a delay against clk on ports is read, not '$command $clock $value $objects'"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    lappend ::sdc_records [list $command $sides $value $objects]
}

proc read_slice_sdc {file mode} {
    set ::sdc_records {}
    set reader [interp create -safe]
    $reader eval [list set ::env(SIGNOFF_MODE) $mode]
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell set_load} {
        $reader alias $command sdc_ignored $command
    }
    foreach command {set_input_delay set_output_delay} {
        $reader alias $command sdc_delay $command
    }
    foreach command {get_ports get_clocks all_inputs all_outputs} {
        $reader alias $command sdc_objects $command
    }
    $reader alias source sdc_source
    $reader alias at_mean_arrival sdc_reference
    set channel [open $file]
    set text [read $channel]
    close $channel
    set status [catch {$reader eval $text} message]
    interp delete $reader
    if {$status} {
        return -code error $message
    }
    return $::sdc_records
}

# Port names as get_ports matches them, with bus brackets taken
# literally
proc port_matches {objects port direction} {
    set kind [lindex $objects 0]
    if {$kind eq "all_inputs"} {
        return [expr {$direction eq "input"}]
    }
    if {$kind eq "all_outputs"} {
        return [expr {$direction eq "output"}]
    }
    foreach pattern [lrange $objects 1 end] {
        if {[string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $port]} {
            return 1
        }
    }
    return 0
}

set sdc_records {}
if {[catch {read_slice_sdc $slice_sdc $mode} message]} {
    fail "the slice SDC $slice_sdc stops the budget reading: $message"
} else {
    set sdc_records $::sdc_records
}

# Clock, uncertainties and ports held constant by the slice's SDC
set clock_ports {}
set constant_ports {}
foreach record $sdc_records {
    set args [lassign $record sdc_command]
    switch -- $sdc_command {
        create_clock {
            lappend clock_ports {*}[lrange [lindex $args end] 1 end]
        }
        set_clock_uncertainty {
            lassign $args side value
            set uncertainty([string range $side 1 end]) $value
        }
        set_case_analysis {
            lappend constant_ports [lindex $args end]
        }
    }
}
if {[llength $sdc_records] && (![info exists uncertainty(setup)] || ![info exists uncertainty(hold)])} {
    fail "$slice_sdc sets no setup and hold uncertainty of clk"
}

# Budget of each slice port, the last delay that names it, as in the
# SDC. A port without both budgets fails, unless the SDC holds it
# constant or it is the clock.
set budget [dict create]
set unbudgeted {}
foreach pin [get_pins [lindex $slices 0]/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    set command [dict get {input set_input_delay output set_output_delay} $direction]
    foreach record $sdc_records {
        lassign $record delay_command sides value objects
        if {$delay_command eq $command && [port_matches $objects $port $direction]} {
            foreach side $sides {
                dict set budget $port $side $value
            }
        }
    }
    set held [expr {$port in $clock_ports}]
    foreach objects $constant_ports {
        if {[port_matches $objects $port $direction]} {
            set held 1
        }
    }
    foreach side {max min} {
        if {![dict exists $budget $port $side] && !$held && [llength $sdc_records]} {
            lappend unbudgeted "$port ($side)"
        }
    }
}
if {[llength $unbudgeted]} {
    fail "[llength $unbudgeted] slice port budgets are missing from $slice_sdc, such as [lindex $unbudgeted 0]"
}
note "slice budgets from $slice_sdc for [dict size $budget] ports"

# ================================================================
# Budget use at the slice pins
# ================================================================
# What each context takes of the slice port budgets, counted like the
# slice's own constraints from the mean clock arrival at the slice's
# registers. An input's figure is its arrival at the first cell inside
# the slice, an output's the time the outside needs from the last cell
# inside, so both carry the wire on either side of the pin.
# The outputs count the slice's own uncertainties, from its SDC.
# An output's min figure is the delay that a set_output_delay -min
# would need to give the context's hold requirement, since the timer
# requires the data at the capture edge plus the hold uncertainty less
# that delay. A context that takes more than the slice allows thus has
# a max figure above the -max budget or a min figure below the -min
# budget, at inputs and outputs alike.
set clock_period [get_property [get_clocks clk] period]
set setup_margin [expr {[info exists uncertainty(setup)] ? $uncertainty(setup) : 0.0}]
set hold_margin  [expr {[info exists uncertainty(hold)] ? $uncertainty(hold) : 0.0}]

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

proc figure {value} {
    if {$value eq ""} {
        return -
    }
    format %.3f $value
}

# Each group shows the use and budget of its pin with the least budget
# left. A group with no timed pin shows its budget alone.
set budgets [open $out/$session.budgets.tsv w]
puts $budgets [join {instance group direction max max_budget min min_budget pins} \t]
note [format "budget use %-9s %-9s %-6s %8s %8s %8s %8s" instance group pins max budget min budget]
foreach slice $slices {
    foreach {group pattern} $groups {
        foreach direction {input output} {
            set pins [get_pins -quiet $slice/$pattern -filter "direction == $direction"]
            if {![llength $pins]} {
                continue
            }
            array unset worst
            set limits {}
            foreach pin $pins {
                set port [get_property $pin name]
                foreach side {max min} {
                    if {[dict exists $budget $port $side]} {
                        dict lappend limits $side [dict get $budget $port $side]
                    }
                }
                set late [crossing_times $pin $slice $direction max]
                if {$late ne "" && [dict exists $budget $port max]} {
                    set used [expr {$direction eq "input" ? $late - $reference($slice)
                                    : $reference($slice) + $clock_period - $setup_margin - $late}]
                    set limit [dict get $budget $port max]
                    if {![info exists worst(max)] || $limit - $used < [lindex $worst(max) 0]} {
                        set worst(max) [list [expr {$limit - $used}] $used $limit $port]
                    }
                }
                set early [crossing_times $pin $slice $direction min]
                if {$early ne "" && [dict exists $budget $port min]} {
                    set used [expr {$direction eq "input" ? $early - $reference($slice)
                                    : $reference($slice) + $hold_margin - $early}]
                    set limit [dict get $budget $port min]
                    if {![info exists worst(min)] || $used - $limit < [lindex $worst(min) 0]} {
                        set worst(min) [list [expr {$used - $limit}] $used $limit $port]
                    }
                }
            }
            set row [list $slice $group $direction]
            foreach side {max min} {
                if {[info exists worst($side)]} {
                    lassign $worst($side) left used limit port
                    lappend row [figure $used] [figure $limit]
                    if {$left < 0} {
                        set relation [dict get {max over min under} $side]
                        fail [format "%s %s %s %s use %.3f ns %s the budget of %.3f ns at %s in %s (%s)" \
                                  $slice $group $direction $side $used $relation $limit $corner $mode $port]
                    }
                } elseif {[dict exists $limits $side] && [llength [lsort -unique [dict get $limits $side]]] == 1} {
                    lappend row - [figure [lindex [dict get $limits $side] 0]]
                } else {
                    lappend row - -
                }
            }
            lappend row [llength $pins]
            puts $budgets [join $row \t]
            note [format "budget use %-9s %-9s %-6s %8s %8s %8s %8s" {*}[lrange $row 0 6]]
        }
    }
}
close $budgets

if {[llength $failures]} {
    puts "Flat timing $session: [llength $failures] failures"
    exit 1
}
puts "Flat timing $session: met"
