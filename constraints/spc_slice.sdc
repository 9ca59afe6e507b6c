# ================================================================
# spc_slice.sdc  Slice constraints, functional mode
# ================================================================

# ================================================================
# Clock
# ================================================================
set period 12.475

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ================================================================
# Mode
# ================================================================
# Held as the top holds them in this mode. Sign-off sets the scan
# enable low, while the flow leaves it free, so that the shift paths
# get hold repair as well. The test mode has no load in the slice and
# is held low throughout, as at the top.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# ================================================================
# Derates
# ================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ================================================================
# Drive and load
# ================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# ================================================================
# Port budgets
# ================================================================
# Each budget is the largest share that one of the four placed
# contexts takes, plus the margin of the specification's section 9.1.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cluster port, fed through from the top pins
set cluster_inputs [get_ports {clu_valid clu_data[*]}]
set_input_delay {*}$outside -max  6.6 $cluster_inputs
set_input_delay {*}$outside -min -0.2 $cluster_inputs

# Edge exchange with the neighbours. The output budget leaves the
# sending slice what the receiving slice's input budget assumes.
set exchange_inputs [get_ports {left_in[*] right_in[*]}]
set_input_delay {*}$outside -max  3.3  $exchange_inputs
set_input_delay {*}$outside -min  0.05 $exchange_inputs

set exchange_outputs [get_ports {left_out[*] right_out[*]}]
set_output_delay {*}$outside -max  8.8  $exchange_outputs
set_output_delay {*}$outside -min -0.05 $exchange_outputs

# Crossing from the top
set crossing_inputs [get_ports {bx_first bx_id[*]}]
set_input_delay {*}$outside -max 4.4  $crossing_inputs
set_input_delay {*}$outside -min 0.15 $crossing_inputs

# Stub queue: credits in, stubs out to the merger
set stub_inputs [get_ports {stub_credit[*]}]
set_input_delay {*}$outside -max 2.4  $stub_inputs
set_input_delay {*}$outside -min 0.05 $stub_inputs

set stub_outputs [get_ports {stub_valid[*] stub_data[*]}]
set_output_delay {*}$outside -max  5.2 $stub_outputs
set_output_delay {*}$outside -min -0.1 $stub_outputs

# Window registers
set config_inputs [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max  3.5  $config_inputs
set_input_delay {*}$outside -min -0.05 $config_inputs

set config_outputs [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -max  2.7  $config_outputs
set_output_delay {*}$outside -min -0.05 $config_outputs

# Synchronized reset from the top
set_input_delay {*}$outside -max 5.5  [get_ports rst_n]
set_input_delay {*}$outside -min 0.35 [get_ports rst_n]

# Scan ports, timed in the flow alone
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 7.7 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 7.9 $scan_outputs
set_output_delay {*}$outside -min 0.1 $scan_outputs
