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

# ================================================================
# Targets (ns)
# ================================================================
# Spread of the four slice clock pins, which the slice's minimum input
# budgets assume
set slice_pin_spread_limit 0.150

# Each slice's register mean against the top's, at every corner
set level_offset_limit     0.300

# Each top register on a port path against the top's register mean
set port_register_limit    0.300

# SRAM clock pins against the top's register mean, at one corner only
set sram_offset_limit      0.300
set sram_offset_corner     ss_100C_1v60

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
set ::env(SIGNOFF_CORNER) $corner
foreach {name role rc} $corners {
    if {$name eq $corner} {
        set ::env(SIGNOFF_ROLE) $role
    }
}
set ::clock_tree_built 1
read_sdc constraints/spc_top.sdc
set_propagated_clock [all_clocks]

read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

set channel [open $out/$corner.txt w]
proc line {text} {
    puts $::channel $text
    puts "     $text"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc owner {name} {
    if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
        return $slice
    }
    return top
}

# ================================================================
# Register clock pins by level
# ================================================================
# Latency is the late arrival of the rising edge at each register
# clock pin. The SRAMs are registers of neither level and are taken
# apart below.
set registers [dict create]
set latencies [dict create]
foreach clock {clk sc_clk} {
    foreach pin [all_registers -clock_pins -fall_clock $clock -edge_triggered] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} {
            fail "[get_full_name $pin] takes the falling edge of $clock, which this report does not measure"
        }
    }
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "$clock reaches [get_full_name $pin] with no arrival"
            continue
        }
        dict set registers [get_full_name $cell] [list $clock $arrival]
        dict lappend latencies [list $clock [owner [get_full_name $pin]]] $arrival
    }
    if {![dict exists $latencies [list $clock top]]} {
        fail "$clock reaches no register of the top"
    }
}

# ================================================================
# SRAM clock pins
# ================================================================
# A macro samples at the rising transition on its clock pin. Where an
# inverter stands in front of it, that transition comes from the
# falling edge of clk, and the pin is then compared half a period
# later. The sense is read from the arrivals at the pin.
proc rising_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set found {}
    foreach row [split [string trim $text] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $row] -> name edge early late]} {
            error "clock_report: unread arrival of [get_full_name $pin]: $row"
        }
        if {$name eq $clock && [string is double -strict $late]} {
            lappend found $edge $late
        }
    }
    return $found
}

set clock_period [get_property [get_clocks clk] period]
set sram_arrivals [dict create]
set sram_pins {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_memory]} {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend sram_pins $pin
            }
        }
    }
}
if {[llength $sram_pins] != 12} {
    fail "found [llength $sram_pins] SRAM clock pins, not 12"
}
foreach pin $sram_pins {
    set edges [rising_arrival $pin clk]
    if {![llength $edges]} {
        fail "[get_full_name $pin] has no clock arrival"
        continue
    }
    if {[llength $edges] != 2} {
        fail "[get_full_name $pin] rises on both edges of clk"
        continue
    }
    lassign $edges edge arrival
    set sense [dict get {^ upright v inverted} $edge]
    if {$sense eq "inverted"} {
        set arrival [expr {$arrival - $clock_period / 2}]
    }
    dict set sram_arrivals [get_full_name $pin] [list $sense $arrival]
    dict lappend latencies {clk sram} $arrival
}

# ================================================================
# Latency table
# ================================================================
line "Clock latency at $corner (ns)"
line [format "%-7s %-14s %9s %8s %8s %8s %8s" clock registers count min mean max skew]
foreach clock {clk sc_clk} {
    # Each level alone, then the slices and the top together
    set rows {}
    set together {}
    foreach group {top u_slice0 u_slice1 u_slice2 u_slice3} {
        if {[dict exists $latencies [list $clock $group]]} {
            lappend rows $group [dict get $latencies [list $clock $group]]
            lappend together {*}[dict get $latencies [list $clock $group]]
        }
    }
    if {[dict exists $latencies [list $clock sram]]} {
        lappend rows sram [dict get $latencies [list $clock sram]]
    }
    if {![llength $together]} {
        continue
    }
    lappend rows "all levels" $together

    foreach {group values} $rows {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        line [format "%-7s %-14s %9d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $values] $low [mean $values] $high [expr {$high - $low}]]
    }
}

set top_mean [dict create]
foreach clock {clk sc_clk} {
    if {[dict exists $latencies [list $clock top]]} {
        dict set top_mean $clock [mean [dict get $latencies [list $clock top]]]
    }
}
if {![dict exists $top_mean clk]} {
    close $channel
    puts "Clock report $corner: [llength $failures] failures"
    exit 1
}
set clk_mean [dict get $top_mean clk]
line [format "%-22s %8.3f (insertion at the top's registers, no target)" "top register mean" $clk_mean]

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
    line [format "%-22s %8.3f (limit %.3f)" "slice clock pin skew" $spread $slice_pin_spread_limit]
    if {$spread > $slice_pin_spread_limit} {
        fail [format "slice clock pins differ by %.3f ns at %s, more than %.3f ns" $spread $corner $slice_pin_spread_limit]
    }
}

# ================================================================
# Slice registers against the top's
# ================================================================
foreach slice $slices {
    if {![dict exists $latencies [list clk $slice]]} {
        fail "clk reaches no register of $slice"
        continue
    }
    set offset [expr {[mean [dict get $latencies [list clk $slice]]] - $clk_mean}]
    line [format "%-22s %+8.3f (limit %.3f)" "$slice register mean" $offset $level_offset_limit]
    if {abs($offset) > $level_offset_limit} {
        fail [format "%s register mean lies %+.3f ns from the top register mean at %s, more than %.3f ns" \
                  $slice $offset $corner $level_offset_limit]
    }
}

# ================================================================
# Top registers on port paths
# ================================================================
# The first register behind each data input and the last one ahead of
# each output, taken from the timed paths, so that ports held by case
# analysis drop out. Slice registers, clock gates and SRAMs are not
# the top's registers and are left out.
set path_limit 100000
set clock_sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
        lappend data_inputs $port
    }
}
set port_pins {}
set paths [find_timing_paths -from $data_inputs -path_delay max -group_path_count $path_limit -endpoint_path_count 1]
foreach path $paths {
    lappend port_pins [get_property $path endpoint]
}
set count [llength $paths]

# Every path into an output, up to a bound that must not be reached
set output_limit 100
set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $path_limit \
               -endpoint_path_count $output_limit -unique_paths_to_endpoint]
set per_output [dict create]
foreach path $paths {
    lappend port_pins [get_property $path startpoint]
    dict incr per_output [get_full_name [get_property $path endpoint]]
}
if {$count >= $path_limit || [llength $paths] >= $path_limit} {
    fail "the port paths exceed $path_limit, so some registers on them may be missing"
}
dict for {port number} $per_output {
    if {$number >= $output_limit} {
        fail "$port has $output_limit paths or more, so some registers ahead of it may be missing"
    }
}

set port_registers [dict create]
set others 0
foreach pin $port_pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
        continue
    }
    set name [get_full_name $cell]
    if {[owner $name] ne "top"} {
        continue
    }
    if {[dict exists $registers $name]} {
        dict set port_registers $name [dict get $registers $name]
    } else {
        incr others
    }
}
note "[dict size $port_registers] top registers on port paths, $others clock gate or SRAM pins left out"

foreach clock {clk sc_clk} {
    set offsets {}
    dict for {name entry} $port_registers {
        lassign $entry register_clock arrival
        if {$register_clock eq $clock} {
            lappend offsets [list [expr {$arrival - [dict get $top_mean $clock]}] $name]
        }
    }
    if {![llength $offsets]} {
        fail "no top register of $clock lies on a port path"
        continue
    }
    set offsets [lsort -real -index 0 $offsets]
    set low  [lindex $offsets 0 0]
    set high [lindex $offsets end 0]
    set worst [expr {abs($low) > abs($high) ? [lindex $offsets 0] : [lindex $offsets end]}]
    line [format "%-22s %+8.3f %+8.3f (%d registers, limit %.3f)" "$clock port registers" $low $high [llength $offsets] $port_register_limit]
    set outside [lmap entry $offsets {
        if {abs([lindex $entry 0]) > $port_register_limit} {string cat $entry} continue
    }]
    if {[llength $outside]} {
        fail [format "%s registers on port paths more than %.3f ns off the top register mean at %s: %d of %d, worst %s at %+.3f ns" \
                  $clock $port_register_limit $corner [llength $outside] [llength $offsets] [lindex $worst 1] [lindex $worst 0]]
    }
}

# ================================================================
# SRAM clock pins against the top's registers
# ================================================================
set bound [expr {$corner eq $sram_offset_corner}]
dict for {name entry} $sram_arrivals {
    lassign $entry sense arrival
    set offset [expr {$arrival - $clk_mean}]
    line [format "%-26s %-8s %+8.3f (%s)" $name $sense $offset \
              [if {$bound} {format "limit %.3f" $sram_offset_limit} {string cat "no target at $corner"}]]
    if {$bound && abs($offset) > $sram_offset_limit} {
        fail [format "%s (%s) lies %+.3f ns from the top register mean at %s, more than %.3f ns" \
                  $name $sense $offset $corner $sram_offset_limit]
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
