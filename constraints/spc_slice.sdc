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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cluster port, fed through from the top pins
set cluster_inputs [get_ports {clu_valid clu_data[*]}]
set_input_delay {*}$outside -max 5.6 $cluster_inputs
set_input_delay {*}$outside -min 0.1 $cluster_inputs

# Edge exchange from the neighbours
set exchange_inputs [get_ports {left_in[*] right_in[*]}]
set_input_delay {*}$outside -max 6.0 $exchange_inputs
set_input_delay {*}$outside -min 0.1 $exchange_inputs

set exchange_outputs [get_ports {left_out[*] right_out[*]}]
set_output_delay {*}$outside -max 6.5 $exchange_outputs
set_output_delay {*}$outside -min 0.0 $exchange_outputs

# Crossing, credits and window registers from the top
set top_inputs [get_ports {bx_first bx_id[*] stub_credit[*] cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 6.0 $top_inputs
set_input_delay {*}$outside -min 0.1 $top_inputs

# Synchronized reset from the top
set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# Stub queue and read data to the top
set top_outputs [get_ports {stub_valid[*] stub_data[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max 6.5 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# Scan ports, 40% of the period
set scan_budget [expr {0.4 * $period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
