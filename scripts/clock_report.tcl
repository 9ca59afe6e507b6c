# ================================================================
# clock_report.tcl  Clock latency and skew across both levels
# ================================================================
set ::env(LEVEL) spc_top
set ::env(STAGE) clock_report
source flow/setup.tcl

set corner $::env(CORNER)
set out    $::env(CHECK_DIR)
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

# Largest spread of clock arrival between the slice clock pins, which
# the slice's minimum input budgets assume (specification, section 9.1)
set slice_pin_skew_limit 0.150

# ================================================================
# Inputs
# ================================================================
set top_netlist   $::env(TOP_NETLIST)
set slice_netlist $::env(SLICE_NETLIST)
set top_spef      [string map [list % $corner] $::env(TOP_SPEF)]
set slice_spef    [string map [list % $corner] $::env(SLICE_SPEF)]
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef] {
    if {![file readable $file]} {
        error "clock_report: no file $file"
    }
}

# ================================================================
# Design
# ================================================================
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

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/spc_top.sdc
set_propagated_clock [all_clocks]

read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# ================================================================
# Register clock pins by level
# ================================================================
# Latency is the late arrival of the rising edge at each register
# clock pin. The SRAM clock pins are listed apart, since the macros
# are registers of neither level.
proc owner {pin} {
    if {[regexp {^(u_slice[0-9]+)/} [get_full_name $pin] -> slice]} {
        return $slice
    }
    return top
}

set sram_clock_pins {}
foreach cell [get_cells *] {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        lappend sram_clock_pins [get_pins -of_objects $cell -filter "name == clk0"] \
                                [get_pins -of_objects $cell -filter "name == clk1"]
    }
}
if {[llength $sram_clock_pins] != 12} {
    fail "found [llength $sram_clock_pins] SRAM clock pins, not 12"
}

set channel [open $out/$corner.txt w]
proc line {text} {
    puts $::channel $text
    puts "     $text"
}

line "Clock latency at $corner (ns)"
line [format "%-7s %-14s %9s %8s %8s %8s %8s" clock registers count min mean max skew]
foreach clock {clk sc_clk} {
    set latencies [dict create]
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "$clock reaches [get_full_name $pin] with no arrival"
            continue
        }
        dict lappend latencies [owner $pin] $arrival
    }
    foreach pin $sram_clock_pins {
        if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
            dict lappend latencies sram [get_property $pin arrival_max_rise]
        }
    }
    if {![dict size $latencies]} {
        fail "$clock reaches no register"
        continue
    }

    # Each level alone, then the slices and the top together
    set rows {}
    foreach group {top u_slice0 u_slice1 u_slice2 u_slice3 sram} {
        if {[dict exists $latencies $group]} {
            lappend rows $group [dict get $latencies $group]
        }
    }
    set together {}
    foreach group {top u_slice0 u_slice1 u_slice2 u_slice3} {
        if {[dict exists $latencies $group]} {
            lappend together {*}[dict get $latencies $group]
        }
    }
    lappend rows "all levels" $together

    foreach {group values} $rows {
        if {![llength $values]} continue
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        line [format "%-7s %-14s %9d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}

# ================================================================
# Slice clock pins
# ================================================================
set pin_arrivals {}
foreach slice $slices {
    set arrival [get_property [get_pins $slice/clk] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "$slice/clk has no clock arrival"
        continue
    }
    lappend pin_arrivals $arrival
    line [format "%-22s %8.3f" "$slice/clk" $arrival]
}
if {[llength $pin_arrivals] == [llength $slices]} {
    set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
    line [format "%-22s %8.3f (limit %.3f)" "slice clock pin skew" $spread $slice_pin_skew_limit]
    if {$spread > $slice_pin_skew_limit} {
        fail [format "slice clock pins differ by %.3f ns at %s, more than %.3f ns" $spread $corner $slice_pin_skew_limit]
    }
}
close $channel

report_clock_skew -digits 3 > $out/$corner.skew.txt
report_clock_latency -digits 3 > $out/$corner.latency.txt

if {[llength $failures]} {
    puts "Clock report $corner: [llength $failures] failures"
    exit 1
}
puts "Clock report $corner: done"
