# ================================================================
# cold_corner.tcl  Setup at the cold slow corners, each level
# ================================================================

proc stop {text} {
    puts "FAIL $text"
    exit 1
}

proc note {text} {
    puts "     $text"
}

# ================================================================
# Summary of every corner, level and mode
# ================================================================
# Run in plain Tcl after the sessions. It reads each session's setup
# report and period table, and stops at the first file that is
# missing and at any line that it does not read.
if {[info exists ::env(SUMMARY)]} {
    set out     $::env(CHECK_DIR)
    set corners $::env(COLD_CORNERS)
    set levels  {slice top flat}
    set modes   {func shift}

    proc lines {file} {
        if {![file readable $file] || [file size $file] == 0} {
            stop "unread report $file: missing or empty"
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        return [split [string trimright $text \n] \n]
    }

    set point_kinds {
        {clock source latency} {clock network delay (propagated)} {clock network delay (ideal)}
        {clock uncertainty} {inter-clock uncertainty} {clock reconvergence pessimism}
        {output external delay} {library setup time} {library recovery time} {clock gating setup time}
        {time borrowed from endpoint}
    }

    # Path blocks of a report_checks report, each as a dict of start,
    # end pin, group, launch and capture edge, slack and whether an
    # SRAM lies on the path
    proc paths {file} {
        set found {}
        set path {}
        set section ""
        set number 0
        foreach line [lines $file] {
            incr number
            set where "$file line $number"
            if {[regexp {^Startpoint: (\S+)( \(.*\))?$} $line -> name]} {
                if {[dict size $path]} {
                    stop "$where: a path starts before the last one ended"
                }
                set path [dict create start $name launch - capture - sram 0 pin -]
                set section launch
            } elseif {[regexp {^Endpoint: (\S+)( \(.*\))?$} $line -> name]} {
                dict set path end $name
            } elseif {[regexp {^Path Group: (.+)$} $line -> name]} {
                dict set path group $name
            } elseif {[regexp {^(Path Type: max|\s+\(.*\)|-+|\s*Delay\s+Time\s+Description|\s*)$} $line]} {
                continue
            } elseif {[regexp {^\s+(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
                foreach key {start end group} {
                    if {![dict exists $path $key]} {
                        stop "$where: slack of a path without its $key"
                    }
                }
                if {[dict get $path pin] eq "-"} {
                    stop "$where: slack of a path without its data pins"
                }
                dict set path slack $slack
                lappend found $path
                set path {}
                set section ""
            } elseif {[regexp {^\s*(-?[0-9]+\.[0-9]+\s+)?(-?[0-9]+\.[0-9]+)\s+(.*)$} $line -> delay time description]} {
                if {![dict size $path]} {
                    stop "$where: a path line outside any path"
                }
                if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock edge]} {
                    # clk' is clk inverted, as at the hit buffers' clock pins
                    if {[string index $clock end] eq "'"} {
                        set clock [string range $clock 0 end-1]
                        set edge [dict get {rise fall fall rise} $edge]
                    }
                    if {$section in {launch capture} && [dict get $path $section] eq "-"} {
                        dict set path $section "$clock $edge [format %.3f $time]"
                    }
                } elseif {$description eq "max_delay"} {
                    dict set path capture "max_delay [format %.3f $time]"
                } elseif {$description eq "data arrival time"} {
                    set section capture
                } elseif {$description eq "data required time"} {
                    set section ""
                } elseif {[regexp {^[\^v] (\S+) \((\S+)\)$} $description -> pin cell]} {
                    if {$section eq "launch"} {
                        dict set path pin $pin
                    }
                    if {[string match sky130_sram_* $cell]} {
                        dict set path sram 1
                    }
                } elseif {$description ni $::point_kinds && ![regexp {^[\^v] input external delay$} $description]} {
                    stop "$where: unparsed line: $line"
                }
            } else {
                stop "$where: unparsed line: $line"
            }
        }
        if {[dict size $path]} {
            stop "$file ends inside the path from [dict get $path start]"
        }
        return $found
    }

    # Session figures, one line a kind
    proc figures {file} {
        set table [dict create]
        set number 0
        set counts {worst 4 fixed 6 half 6 search 10 unmet 6}
        foreach line [lines $file] {
            incr number
            set fields [split $line \t]
            set kind [lindex $fields 0]
            if {![dict exists $counts $kind] || [llength $fields] != [dict get $counts $kind] || "" in $fields} {
                stop "$file line $number: unparsed line: $line"
            }
            if {$kind eq "search"} {
                dict set table [lindex $fields 1] [lrange $fields 2 end]
            } else {
                dict set table $kind [lrange $fields 1 end]
            }
        }
        foreach kind {worst fixed half all without_sram} {
            if {![dict exists $table $kind]} {
                stop "$file has no $kind line"
            }
        }
        return $table
    }

    proc estimate {sram} {
        expr {$sram ? ", SRAM, estimate" : ""}
    }

    proc limit {found} {
        lassign $found period part start end launch capture sram
        if {$period eq "-"} {
            return "no such path"
        }
        format "%s to %s, %s to %s (%s cycle)%s" $start $end $launch $capture \
            [dict get {0.5 half 1 full} $part] [estimate $sram]
    }

    set factors [dict create]
    foreach line [lines $out/sram_scaling.txt] {
        if {[regexp {^FACTOR (\S+) late ([0-9.]+)$} $line -> corner value]} {
            dict set factors $corner $value
        }
    }

    # Written under another name first, so that a summary stopped
    # half way is never taken for a whole one
    set summary [open $out/summary.part w]
    puts $summary "The period is the clk period at which the worst path that scales with it reaches zero slack."
    puts $summary "A path between a rising and a falling edge gains half of a period change, and the level is"
    puts $summary "timed again at each new period. External delays, uncertainties and derates stay as the SDC"
    puts $summary "gives them, and paths under set_max_delay or of sc_clk alone do not scale. The second period"
    puts $summary "leaves out paths that start or end at an SRAM, whose figures are estimates."
    puts $summary ""
    foreach corner $corners {
        if {![dict exists $factors $corner]} {
            stop "$out/sram_scaling.txt has no late factor for $corner"
        }
        puts $summary "Setup at $corner, cell views of $corner, parasitics of sign-off's ss_100C_1v60 extraction,"
        puts $summary "SRAM late factor [dict get $factors $corner] on delays and checks. Slack and periods in ns."
        puts $summary ""
        set format "%-6s %-6s %8s %9s %7s %8s %8s"
        puts $summary [format $format level mode worst tns failing period "no SRAM"]
        puts $summary [string repeat - 60]
        set details {}
        foreach level $levels {
            foreach mode $modes {
                set session ${corner}_${level}_$mode
                set table [figures $out/$session.period.tsv]
                set found [paths $out/$session.setup.txt]
                lassign [dict get $table worst] worst tns failing
                if {[llength $found] < 3} {
                    stop "$out/$session.setup.txt holds [llength $found] paths, not three or more"
                }
                set first [dict get [lindex $found 0] slack]
                if {abs($first - $worst) > 0.0015} {
                    stop "$out/$session.setup.txt starts at slack $first, the session found $worst"
                }
                set last -1e9
                foreach path $found {
                    if {[dict get $path slack] < $last} {
                        stop "$out/$session.setup.txt is not sorted by slack"
                    }
                    set last [dict get $path slack]
                }
                set periods [list [lindex [dict get $table all] 0] [lindex [dict get $table without_sram] 0]]
                if {[dict exists $table unmet]} {
                    set periods {none none}
                }
                puts $summary [format $format $level $mode $worst $tns $failing {*}$periods]
                lappend details $level $mode [lrange $found 0 2] $table
            }
        }
        puts $summary ""
        foreach {level mode found table} $details {
            puts $summary "$level $mode at $corner"
            puts $summary "  Three worst setup paths"
            set index 0
            foreach path $found {
                incr index
                if {[dict get $path launch] eq "-"} {
                    set edges "no clock edge, [dict get $path capture] ns"
                } else {
                    set edges "[dict get $path launch] to [dict get $path capture]"
                }
                puts $summary [format "    %d %8s  %s to %s" $index [dict get $path slack] [dict get $path start] [dict get $path pin]]
                puts $summary "                [dict get $path group], $edges[estimate [dict get $path sram]]"
            }
            if {[dict exists $table unmet]} {
                lassign [dict get $table unmet] slack start end kind sram
                puts $summary "  Period: none, $start to $end ($kind) has slack $slack and does not scale[estimate $sram]"
            } else {
                puts $summary "  Period limited by [limit [dict get $table all]]"
                puts $summary "    search rounds (period:slack) [lindex [dict get $table all] end]"
            }
            puts $summary "  Without SRAM paths limited by [limit [dict get $table without_sram]]"
            foreach {group title} {half "Half-cycle paths" fixed "Paths that do not scale"} {
                lassign [dict get $table $group] slack count start end sram
                if {$count == 0} {
                    puts $summary "  $title: none"
                } else {
                    puts $summary "  $title: $count endpoints, worst $slack, $start to $end[estimate $sram]"
                }
            }
            puts $summary ""
        }
    }
    close $summary
    file rename -force $out/summary.part $out/summary.txt
    set channel [open $out/summary.txt]
    puts -nonewline [read $channel]
    close $channel
    exit
}

# ================================================================
# Session of one corner and level
# ================================================================
set level_name $::env(COLD_LEVEL)
set ::env(LEVEL) [expr {$level_name in {view slice} ? "spc_slice" : "spc_top"}]
set ::env(STAGE) cold_corner
source flow/setup.tcl

set corner $::env(CORNER)
set out    $::env(CHECK_DIR)
file mkdir $out

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "no $name given"
    }
    set file $::env($name)
    if {![file readable $file] || [file size $file] == 0} {
        stop "missing file $file ($name)"
    }
    return $file
}

proc readable {file} {
    if {![file readable $file] || [file size $file] == 0} {
        stop "missing file $file"
    }
    return $file
}

foreach {corner_name role rules} $corners {
    if {$role eq "slow"} {
        set slow_corner $corner_name
    }
}
set cell_lib [readable [cell_liberty $corner]]

# Every driver with a load needs parasitics, except constants, such
# as tie cells and the buffers after them
proc constant {pin} {
    if {[catch {sta::pin_sim_logic_value $pin} value]} {
        return 0
    }
    expr {$value in {0 1}}
}

proc check_parasitics {name} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set report [open $::out/$name.annotation.txt w]
    puts $report $text
    close $report
    set counts 0
    set missing {}
    foreach line [split $text \n] {
        if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.?$} $line]} {
            incr counts
        } elseif {[regexp {^ +(\S+)$} $line -> driver]} {
            set pin [get_pins -quiet $driver]
            if {![llength $pin]} {
                set pin [get_ports -quiet $driver]
            }
            if {![llength $pin]} {
                stop "unknown driver $driver in $::out/$name.annotation.txt"
            }
            if {[constant $pin]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} {
                continue
            }
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {$loads} {
                lappend missing $driver
            }
        } elseif {[string trim $line] ne ""} {
            stop "unread line in $::out/$name.annotation.txt: $line"
        }
    }
    if {$counts != 2} {
        stop "$::out/$name.annotation.txt lacks its counts of unannotated drivers"
    }
    if {[llength $missing]} {
        stop "[llength $missing] drivers in $name have no or partial parasitics, such as [lindex $missing 0]"
    }
    note "every loaded driver has parasitics"
}

# ================================================================
# Slice timing view of the corner
# ================================================================
# Written from the routed slice as the flow writes its views, but
# with sign-off's slow extraction in place of the flow's own. The
# SDC has no driving cell, which would count into every arc, and the
# scan enable stays free, as in the flow.
if {$level_name eq "view"} {
    set database [input SLICE_DATABASE]
    set sdc      [input VIEW_SDC]
    set spef     [input SLICE_SPEF]
    set view     $out/spc_slice_$corner.lib
    array unset ::env SIGNOFF_*

    read_db $database
    read_liberty $cell_lib
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    check_parasitics view_$corner

    write_timing_model -library_name spc_slice_$corner -cell_name spc_slice $view
    readable $view
    puts "Cold corner $corner view: $view"
    exit
}

# ================================================================
# Design
# ================================================================
set mode $::env(MODE)
set session ${corner}_${level_name}_$mode
if {$mode ni {func shift}} {
    stop "unknown mode $mode"
}

set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]

set sram_lefs {}
set sram_libs {}
if {$level_name ne "slice"} {
    foreach lef $macro_lefs {
        if {![string match *spc_slice* [file tail $lef]]} {
            lappend sram_lefs [readable $lef]
        }
    }
    foreach lib [dict get $macro_libs $slow_corner] {
        lappend sram_libs [readable $lib]
    }
    if {[llength $sram_libs] != 3 || [llength $sram_lefs] != 3} {
        stop "expected three SRAM views, found [llength $sram_libs] Liberty and [llength $sram_lefs] LEF files"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}

switch $level_name {
    slice {
        set slice_netlist [input SLICE_NETLIST]
        set slice_spef    [input SLICE_SPEF]
        read_verilog $slice_netlist
        link_design spc_slice
        set spef $slice_spef
        set sdc $constraints/[dict get {func spc_slice.sdc shift spc_slice.shift.sdc} $mode]
        note "slice   $slice_netlist, $slice_spef"
    }
    top {
        set top_netlist [input TOP_NETLIST]
        set top_spef    [input TOP_SPEF]
        set slice_lef   [input SLICE_LEF]
        set slice_view  [readable $out/spc_slice_$corner.lib]
        read_lef $slice_lef
        read_liberty $slice_view
        read_verilog $top_netlist
        link_design spc_top
        set spef $top_spef
        set sdc $constraints/[dict get {func spc_top.sdc shift spc_top.shift.sdc} $mode]
        note "top     $top_netlist, $top_spef"
        note "slices  $slice_view"
    }
    flat {
        set top_netlist   [input TOP_NETLIST]
        set top_spef      [input TOP_SPEF]
        set slice_netlist [input SLICE_NETLIST]
        set slice_spef    [input SLICE_SPEF]
        read_verilog $slice_netlist
        read_verilog $top_netlist
        link_design -hier spc_top
        set sdc $constraints/[dict get {func spc_top.sdc shift spc_top.shift.sdc} $mode]
        note "top     $top_netlist, $top_spef"
        note "slices  $slice_netlist, $slice_spef"
    }
    default {
        stop "unknown level $level_name"
    }
}
readable $sdc

# ================================================================
# Constraints
# ================================================================
# The SDC is read as sign-off reads it at its slow corner, so that
# every derate, uncertainty and budget stays as signed off.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The flat design counts the top's port budgets from the mean clock
# arrival at the top's own registers, as the flat check does, so the
# reference register is chosen among those alone.
if {$level_name eq "flat"} {
    rename source ::cold_source
    proc source {args} {
        set result [uplevel 1 [list ::cold_source {*}$args]]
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
} else {
    read_spef $spef
}

# Output budgets against a reference pin
# Sign-off's timer takes the reference pin's clock arrival on the data
# path's side, the late one for setup, while this timer takes the early
# one with reconvergence credit, which cost every budgeted output about
# 0.14 ns at the slice. The pin is therefore kept out of the timer and
# its arrival is taken off the delay once the parasitics are read.
set referenced_outputs {}
rename set_output_delay ::cold_output_delay
proc set_output_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [uplevel 1 [list ::cold_output_delay {*}$args]]
    }
    set pin [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    if {"-add_delay" in $args || "-clock_fall" in $args || [string is double -strict [lindex $args end]]
        || ![string is double -strict [lindex $args end-1]]} {
        stop "set_output_delay $args: only a delay and ports after the options are read with a reference pin"
    }
    set sides [lmap side {max min} {if {"-$side" in $args} {set side} else continue}]
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        set options [lsearch -all -inline -not -regexp [lrange $args 0 end-2] {^-(max|min)$}]
        lappend ::referenced_outputs [list $options -$side [lindex $args end-1] [lindex $args end] $pin]
        uplevel 1 [list ::cold_output_delay {*}$options -$side [lindex $args end-1] [lindex $args end]]
    }
}

read_sdc $sdc
rename set_output_delay {}
rename ::cold_output_delay set_output_delay
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

if {$level_name eq "flat"} {
    if {$top_reference_loads == 0} {
        stop "the SDC loaded no arrival procedures, so the top reference was not set"
    }
    note "port budgets count from the top's own register mean"
}

# The SDC picks the SRAM factors by corner name. Its late factor must
# be the one that the kit's cells give this corner, on delays and
# checks alike.
if {$level_name ne "slice"} {
    set factors [dict create]
    set channel [open [input SRAM_FACTORS]]
    foreach line [split [read $channel] \n] {
        if {[regexp {^FACTOR (\S+) late ([0-9.]+)$} $line -> factor_corner value]} {
            dict set factors $factor_corner $value
        }
    }
    close $channel
    if {![dict exists $factors $corner]} {
        stop "$::env(SRAM_FACTORS) has no late factor for $corner"
    }
    if {![info exists ::sram_late] || ![info exists ::srams] || [llength $::srams] != 3} {
        stop "$sdc left no SRAM late factor"
    }
    set sram_factor [dict get $factors $corner]
    if {abs($::sram_late - $sram_factor) > 1e-6} {
        stop "$sdc gives the SRAMs $::sram_late at $corner, not the $sram_factor that the kit's cells give"
    }
    note "SRAM late factor $sram_factor"
}

# ================================================================
# Parasitics
# ================================================================
if {$level_name eq "flat"} {
    read_spef $top_spef
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $slice $slice_spef
    }
} else {
    read_spef $spef
}
check_parasitics $session

# Reference pin arrivals off the output delays, late for -max and
# early for -min
set shifted 0
foreach record $referenced_outputs {
    lassign $record options side delay ports pin
    set arrival [get_property $pin arrival_[string range $side 1 end]_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        stop "reference pin [get_full_name $pin] of an output delay has no clock arrival"
    }
    set_output_delay {*}$options $side [expr {$delay - $arrival}] $ports
    incr shifted
}
if {$shifted} {
    note "$shifted output delays count from their reference pin's arrival, as in sign-off"
}

# ================================================================
# Worst paths
# ================================================================
proc setup_ends {} {
    find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1
}

# Slack of every endpoint, by path group and endpoint
proc slacks {} {
    set table [dict create]
    foreach end [setup_ends] {
        dict set table "[$end path_group_name] [get_full_name [get_property $end endpoint]]" [expr {[get_property $end slack]}]
    }
    return $table
}

proc summary_of {table} {
    set worst ""
    set total 0.0
    set failing 0
    foreach slack [dict values $table] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

# Largest slack change of any endpoint between two tables
proc change {before after} {
    if {[dict size $before] != [dict size $after]} {
        return "[dict size $before] endpoints became [dict size $after]"
    }
    set largest 0.0
    dict for {key slack} $before {
        if {![dict exists $after $key]} {
            return "$key lost its path"
        }
        set largest [expr {max($largest, abs([dict get $after $key] - $slack))}]
    }
    if {$largest > 1e-4} {
        return [format "a slack moved by %.4f ns" $largest]
    }
    return ""
}

set signed_slacks [slacks]
if {![dict size $signed_slacks]} {
    stop "no setup path in $session"
}
lassign [summary_of $signed_slacks] worst total failing

# Every failing endpoint with the start of its worst path, for the
# grouping of the misses by cause
set channel [open $out/$session.endpoints.tsv w]
puts $channel "slack\tgroup\tstartpoint\tendpoint"
foreach end [setup_ends] {
    set slack [get_property $end slack]
    if {$slack < 0} {
        puts $channel [format "%.3f\t%s\t%s\t%s" $slack [$end path_group_name] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
close $channel
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 3 > $out/$session.setup.txt
readable $out/$session.setup.txt

# ================================================================
# Period met
# ================================================================
# A path between two edges of clk gains the period change times the
# share of the period between its launch and capture edges: 1 for a
# full cycle, 0.5 for a half cycle (a falling edge at either end).
# Each path's period is thus the period less its slack over its
# share. External delays, uncertainties and derates stay as the SDC
# gives them. Paths of other clocks and those under set_max_delay do
# not scale. The worst path of an endpoint can change with the
# period, so the design is timed again at each new period until no
# scaling path is left below zero.
set clock [get_clocks clk]
if {[llength $clock] != 1} {
    stop "no clock clk in $sdc"
}
set clock_sources [get_property $clock sources]
set signed_period [get_property $clock period]

proc launch_edge {end} {
    if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [[$end path] tag] -> clock mark]} {
        stop "unparsed path tag '[[$end path] tag]' at [get_full_name [get_property $end endpoint]]"
    }
    list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
}

proc share {end} {
    if {[$end is_path_delay] || [$end target_clk] eq "NULL"} {
        return 0
    }
    lassign [launch_edge $end] launch_clock edge
    if {$launch_clock ne "clk" || [get_name [$end target_clk]] ne "clk"} {
        return 0
    }
    set clock [$end target_clk]
    set value [expr {([$end target_clk_time] - [$clock time $edge]) / [$clock period]}]
    foreach known {0.5 1} {
        if {abs($value - $known) < 1e-6} {
            return $known
        }
    }
    stop [format "path to %s spans %.4f periods" [get_full_name [get_property $end endpoint]] $value]
}

proc set_period {period} {
    create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] $::clock_sources
    set_propagated_clock [get_clocks clk]
}

# Defining clk anew must keep every constraint on it, such as the
# uncertainties between its edges, so the same period must give every
# slack back
set_period $signed_period
set moved [change $signed_slacks [slacks]]
if {$moved ne ""} {
    stop "clk defined anew at its own period changes the timing of $session: $moved"
}

# Pins of the SRAMs, where a path's figures rest on the derated
# typical view
set sram_pins [dict create]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -of_objects $cell] {
        dict set sram_pins [get_full_name $pin] 1
    }
}

proc describe {end} {
    set start  [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set sram [expr {[dict exists $::sram_pins $start] || [dict exists $::sram_pins $finish]}]
    list $start $finish $sram
}

proc edges {end} {
    lassign [launch_edge $end] launch_clock launch
    set target [$end target_clk_edge]
    set capture [expr {[$target transition] eq "^" ? "rise" : "fall"}]
    list [format "%s %s %.3f" $launch_clock $launch [expr {[[get_clocks $launch_clock] time $launch] * 1e9}]] \
         [format "clk %s %.3f" $capture [expr {[$end target_clk_time] * 1e9}]]
}

# Period at which every scaling path meets, of all paths or of those
# that neither start nor end at an SRAM
proc search {kind} {
    set period $::signed_period
    set rounds {}
    for {set round 0} {$round < 12} {incr round} {
        set needed ""
        set worst ""
        foreach end [setup_ends] {
            set part [share $end]
            if {$part == 0 || ($kind eq "without_sram" && [lindex [describe $end] 2])} {
                continue
            }
            set slack [expr {[get_property $end slack]}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            set path_period [expr {$period - $slack / $part}]
            if {$needed eq "" || $path_period > [lindex $needed 0]} {
                set needed [list $path_period $end $part]
            }
        }
        if {$needed eq ""} {
            set_period $::signed_period
            return [list $kind - - - - - - 0 -]
        }
        lappend rounds [format "%.3f:%.3f" $period $worst]
        if {abs([lindex $needed 0] - $period) < 0.0005 && $worst > -0.0005} {
            lassign $needed period limit part
            set found [list $kind [format %.3f $period] $part {*}[lrange [describe $limit] 0 1] {*}[edges $limit] \
                           [lindex [describe $limit] 2] [join $rounds ,]]
            set_period $::signed_period
            return $found
        }
        set period [lindex $needed 0]
        set_period $period
    }
    stop "the period of $::session did not settle in 12 rounds"
}

# Paths that do not scale, and the half-cycle paths, at the signed
# period
set groups [dict create fixed {} half {}]
set counts [dict create fixed 0 half 0]
foreach end [setup_ends] {
    set part [share $end]
    set group [dict get {0 fixed 0.5 half 1 full} $part]
    if {$group eq "full"} {
        continue
    }
    dict incr counts $group
    set slack [expr {[get_property $end slack]}]
    set held [dict get $groups $group]
    if {![llength $held] || $slack < [lindex $held 0]} {
        set kind [expr {[$end is_path_delay] ? "max_delay" : $part == 0 ? "other_clock" : "half_cycle"}]
        dict set groups $group [list $slack {*}[describe $end] $kind]
    }
}

set searches [list [search all] [search without_sram]]

# The signed-off period again, which must give every slack back
set moved [change $signed_slacks [slacks]]
if {$moved ne ""} {
    stop "clk back at its own period after the search changes the timing of $session: $moved"
}

set table [open $out/$session.period.tsv w]
puts $table [join [list worst [format %.3f $worst] [format %.3f $total] $failing] \t]
foreach group {fixed half} {
    set held [dict get $groups $group]
    if {[llength $held]} {
        lassign $held slack start finish sram kind
        puts $table [join [list $group [format %.3f $slack] [dict get $counts $group] $start $finish $sram] \t]
    } else {
        puts $table [join [list $group - 0 - - 0] \t]
    }
}
foreach found $searches {
    puts $table [join [list search {*}$found] \t]
}
set fixed [dict get $groups fixed]
if {[llength $fixed] && [lindex $fixed 0] < 0} {
    lassign $fixed slack start finish sram kind
    puts $table [join [list unmet [format %.3f $slack] $start $finish $kind $sram] \t]
    set result "no clk period, $start to $finish does not scale"
} else {
    set result "period [lindex $searches 0 1] ns, [lindex $searches 0 3] to [lindex $searches 0 4]"
}
close $table

puts [format "Cold corner %s: worst setup %.3f ns, %s" $session $worst $result]
