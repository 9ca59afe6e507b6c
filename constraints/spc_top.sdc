# ================================================================
# spc_top.sdc  Top constraints, functional mode
# ================================================================

# ================================================================
# Clocks
# ================================================================
set clk_period    12.475
set sc_clk_period 100.0

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name sc_clk -period $sc_clk_period [get_ports sc_clk]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The hit buffers sample at the falling edge of clk, and the table
# read data leaves at it. The high phase of clk may lie anywhere from
# 45% to 55% of the period, so each check between the two edges of
# clk takes the worse end of that range on top of its uncertainty.
set duty_margin [expr {0.05 * $clk_period}]
foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
    set_clock_uncertainty -setup [expr {0.37 + $duty_margin}] $from [get_clocks clk] $to [get_clocks clk]
    set_clock_uncertainty -hold  [expr {0.05 + $duty_margin}] $from [get_clocks clk] $to [get_clocks clk]
}

# ================================================================
# Mode
# ================================================================
# Sign-off holds the scan controls low in this mode. The flow leaves
# scan_en free, so that the shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# The shift SDC times scan_en's setup at the shift period. In the flow
# its input budget counts from the mean clock arrival, over 6 ns at
# ss_n40C_1v60, so the crossing bound into the sc_clk registers below
# would hold the repair on paths that no mode times against it.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -setup -from [get_ports scan_en]
}

# test_mode only selects the reset pins over the reset synchronizers,
# which happens in shift mode alone, at the shift period. It is held
# low in the flow too, so that the path from rst_n into the slices is
# not repaired against the functional clock.
set_case_analysis 0 [get_ports test_mode]

# ================================================================
# Derates
# ================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only. Their delays and setup checks
# are scaled as the kit's clock-to-output stage scales at each corner
# (specification, section 8.3.1), on the side that adds pessimism, and
# by 10% on the other. Three slow corners share one role, so the
# factors are chosen by corner name. The flow times several corners in
# one session and takes the largest late and the smallest early factor.
#   corner        late  early
set sram_factors {
    tt_025C_1v80  1.10  0.90
    ss_100C_1v60  2.09  0.90
    ss_n40C_1v60  2.27  0.90
    ss_n40C_1v76  1.64  0.90
    ff_n40C_1v95  1.10  0.61
}
set sram_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "flow"}]
set sram_late  ""
set sram_early ""
foreach {sram_row_corner sram_row_late sram_row_early} $sram_factors {
    if {$sram_corner eq "flow"} {
        set sram_late  [expr {$sram_late  eq "" ? $sram_row_late  : max($sram_late, $sram_row_late)}]
        set sram_early [expr {$sram_early eq "" ? $sram_row_early : min($sram_early, $sram_row_early)}]
    } elseif {$sram_row_corner eq $sram_corner} {
        set sram_late  $sram_row_late
        set sram_early $sram_row_early
    }
}
if {$sram_late eq ""} {
    error "no SRAM factors for corner $sram_corner"
}
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early $sram_early -cell_delay $srams
set_timing_derate -late  $sram_late  -cell_delay $srams
set_timing_derate -late  $sram_late  -cell_check $srams

# The macros' hold values are -0.056 ns, and the early factor would
# bring them to -0.034 ns. Sign-off's constraint check takes an early
# check derate below 1 for one that helps, so the same 0.022 ns is
# added to the hold uncertainty at the macro clock pins instead. The
# pins carry the clock's setup uncertainty in a statement of their own,
# so that no timer is left to choose a setup value at a pin that has a
# hold value of its own.
if {$sram_corner in {ff_n40C_1v95 flow}} {
    set sram_hold_margin 0.022
    set sram_clock_pins  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "direction == input && name =~ clk*"]
    set_clock_uncertainty -setup 0.37 $sram_clock_pins
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
}

# ================================================================
# Drive and load
# ================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ================================================================
# SRAM pins
# ================================================================
# The address and mask pins carry a 0.04 ns slew limit that no cell
# meets, and the run-time views leave it out. They are held to the
# 0.5 ns that the macros give their other inputs instead. A limit
# can't name a pin, so it holds for the whole design.
set_max_transition 0.5 [current_design]

# ================================================================
# Clock crossings
# ================================================================
# The register port crosses between the clocks by a four-phase
# handshake with two-flop synchronizers, and its address and data are
# held while the request is synchronized. The crossing paths are
# bounded in length, and their hold checks do not apply.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk]    -to [get_clocks sc_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks sc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]    -to [get_clocks sc_clk]
set_false_path -hold -from [get_clocks sc_clk] -to [get_clocks clk]

# ================================================================
# Port budgets
# ================================================================
source /opt/signoff/sdc.tcl
set clk_outside    [at_mean_arrival clk]
set sc_clk_outside [at_mean_arrival sc_clk]

# Cluster ports and crossing marker, from the deserializers beside
# the slices
set cluster_inputs [get_ports {clu*_valid clu*_data[*] bx_valid bx_id[*]}]
set_input_delay {*}$clk_outside -max 5.0 $cluster_inputs
set_input_delay {*}$clk_outside -min 0.0 $cluster_inputs

# Timing-layer hits
set hit_inputs [get_ports {thit_valid thit_data[*]}]
set_input_delay {*}$clk_outside -max 5.6 $hit_inputs
set_input_delay {*}$clk_outside -min 0.0 $hit_inputs

# Tagged stubs, to the serializers across the die
set stub_outputs [get_ports {stub_valid[*] stub_data[*]}]
set_output_delay {*}$clk_outside -max 6.2 $stub_outputs
set_output_delay {*}$clk_outside -min 0.0 $stub_outputs

# Register port
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$sc_clk_outside -max 50.0 $cfg_inputs
set_input_delay  {*}$sc_clk_outside -min 0.0  $cfg_inputs
set_output_delay {*}$sc_clk_outside -max 50.0 $cfg_outputs
set_output_delay {*}$sc_clk_outside -min 0.0  $cfg_outputs

# Resets and scan, 40% of their clock. Chain 7 starts in the clk
# domain and ends in the sc_clk domain.
set clk_budget    [expr {0.4 * $clk_period}]
set sc_clk_budget [expr {0.4 * $sc_clk_period}]

set clk_controls [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_controls
set_input_delay {*}$clk_outside -min 0.0         $clk_controls

set_input_delay {*}$sc_clk_outside -max $sc_clk_budget [get_ports sc_rst_n]
set_input_delay {*}$sc_clk_outside -min 0.0            [get_ports sc_rst_n]

set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max $clk_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0         $clk_scan_outputs

set_output_delay {*}$sc_clk_outside -max $sc_clk_budget [get_ports {scan_out[7]}]
set_output_delay {*}$sc_clk_outside -min 0.0            [get_ports {scan_out[7]}]
