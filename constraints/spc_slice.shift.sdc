# ================================================================
# spc_slice.shift.sdc  Slice constraints, scan shift mode
# ================================================================

# ================================================================
# Clock
# ================================================================
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ================================================================
# Mode
# ================================================================
# Shift holds the test mode high, and the scan enable is timed
set_case_analysis 1 [get_ports test_mode]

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
# contexts takes in shift, plus the margin of the specification's
# section 9.1.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cluster port
set cluster_inputs [get_ports {clu_valid clu_data[*]}]
set_input_delay {*}$outside -max 21.6 $cluster_inputs
set_input_delay {*}$outside -min -0.2 $cluster_inputs

# Edge exchange
set exchange_inputs [get_ports {left_in[*] right_in[*]}]
set_input_delay {*}$outside -max  3.3  $exchange_inputs
set_input_delay {*}$outside -min  0.05 $exchange_inputs

set exchange_outputs [get_ports {left_out[*] right_out[*]}]
set_output_delay {*}$outside -max 46.3  $exchange_outputs
set_output_delay {*}$outside -min -0.05 $exchange_outputs

# Crossing
set crossing_inputs [get_ports {bx_first bx_id[*]}]
set_input_delay {*}$outside -max 4.4  $crossing_inputs
set_input_delay {*}$outside -min 0.15 $crossing_inputs

# Stub queue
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

# Reset, straight from the top pin in shift
set_input_delay {*}$outside -max 28.1 [get_ports rst_n]
set_input_delay {*}$outside -min 0.95 [get_ports rst_n]

# Scan chains. The top's scan enable tree, with its 1,300 loads, is
# the latest of the slice's shift inputs.
set_input_delay {*}$outside -max 33.4 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0  [get_ports scan_en]
set_input_delay {*}$outside -max 22.7 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0  [get_ports {scan_in[*]}]

set_output_delay {*}$outside -max 22.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.1  [get_ports {scan_out[*]}]
