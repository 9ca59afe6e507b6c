# ================================================================
# scan_shift.tcl  Scan chains traced through a final netlist
# ================================================================
set ::env(STAGE) scan_shift
source flow/setup.tcl

set netlist  $::env(NETLIST)
set out      $::env(CHECK_DIR)
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc note {text} {
    puts "     $text"
}

# ================================================================
# Netlist
# ================================================================
# The slices are linked from their own netlist, so the trace runs
# through them. Only the SRAMs stay as macros.
set netlists [list $netlist]
if {$level eq "spc_top"} {
    set netlists [list $::env(SLICE_NETLIST) $netlist]
}
foreach file $netlists {
    if {![file readable $file]} {
        error "scan_shift: no netlist $file"
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_liberty [cell_liberty ss_100C_1v60]
foreach lef $macro_lefs {
    if {![string match *spc_slice* [file tail $lef]]} {
        read_lef $lef
    }
}
foreach file $netlists {
    read_verilog $file
}
link_design $top

set block [ord::get_db_block]
file mkdir $out

# ================================================================
# Cell kinds
# ================================================================
proc is_scan_flop {master} {
    regexp {^sky130_fd_sc_hd__s(e)?df} $master
}

# Cells that a chain may pass: buffers, inverters, delay cells and
# lockup latches, with their input, output and inversion
proc pass_cell {master} {
    if {[regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
        return {A X 0}
    }
    if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
        return {A Y 1}
    }
    if {[regexp {^sky130_fd_sc_hd__dlx[tb][np]_[0-9]+$} $master]} {
        return {D Q 0}
    }
    return {}
}

# Chain elements that a net reaches through pass cells: scan data
# pins and scan outputs, each with the inversion on the way
proc chain_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen  [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net invert
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $invert]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[is_scan_flop $master]} {
                if {$pin eq "SCD"} {
                    lappend found [list flop $inst $invert]
                }
                continue
            }
            set pass [pass_cell $master]
            if {[llength $pass] && $pin eq [lindex $pass 0]} {
                set output [[$inst findITerm [lindex $pass 1]] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$invert ^ [lindex $pass 2]}]]
                }
            }
        }
    }
    return $found
}

# Next element after a flop, from whichever output leads on
proc flop_successors {inst} {
    set found {}
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach element [chain_loads [$iterm getNet]] {
            lset element 2 [expr {[lindex $element 2] ^ ($pin eq "Q_N")}]
            lappend found $element
        }
    }
    return $found
}

proc element_name {element} {
    lassign $element kind object
    if {$kind eq "port"} {
        return $object
    }
    return [$object getName]
}

# ================================================================
# Scan flops
# ================================================================
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
note "scan flops in the netlist: [dict size $scan_flops]"

# ================================================================
# Chains
# ================================================================
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    error "scan_shift: $top has no scan_in port"
}

set lengths {}
set inversions {}
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
    set length 0
    set invert 0
    set parts  [dict create]
    set ended  0
    while {1} {
        if {[llength $elements] == 0} {
            set from [expr {$length ? "after $last" : "from scan_in\[$chain\]"}]
            fail "chain $chain breaks $from: it reaches no scan flop and no scan_out"
            break
        }
        if {[llength $elements] > 1} {
            set names [lmap element [lrange $elements 0 2] {element_name $element}]
            fail "chain $chain forks after [expr {$length ? $last : "scan_in\[$chain\]"}] into [llength $elements] elements ([join $names {, }])"
            break
        }
        lassign [lindex $elements 0] kind object step
        set invert [expr {$invert ^ $step}]
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $object"
            } elseif {$length == 0} {
                fail "chain $chain holds no scan flop"
            } else {
                set ended 1
            }
            break
        }
        set last [$object getName]
        if {[dict get $scan_flops $last]} {
            fail "chain $chain loops back to $last"
            break
        }
        dict set scan_flops $last [expr {$chain + 1}]
        incr length
        set part [expr {[regexp {^(u_slice[0-9]+)/} $last -> instance] ? $instance : "own"}]
        dict incr parts $part
        set elements [flop_successors $object]
    }
    lappend lengths $length
    lappend inversions $invert
    set split [expr {$level eq "spc_top" ? [join [lmap {part count} $parts {format "%s %d" $part $count}] ", "] : ""}]
    note [format "chain %d: %5d scan flops%s%s%s" $chain $length \
              [expr {$invert ? ", inverted" : ""}] [expr {$split ne "" ? " ($split)" : ""}] \
              [expr {$ended ? "" : ", incomplete"}]]
}

# Every scan flop must sit on exactly one chain
set outside [dict keys [dict filter $scan_flops value 0]]
if {[llength $outside]} {
    fail "[llength $outside] scan flops lie on no chain, such as [lindex $outside 0]"
}

# ================================================================
# Chain table for the testbench
# ================================================================
set table [open $out/chains.svh w]
puts $table "localparam int CHAINS = [llength $chains];"
puts $table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit INVERT \[CHAINS\] = '{[join $inversions {, }]};"
close $table

if {[llength $failures]} {
    puts "Scan trace of $top: [llength $failures] failures"
    exit 1
}
puts "Scan trace of $top: [llength $chains] chains, [dict size $scan_flops] scan flops, all on a chain"
