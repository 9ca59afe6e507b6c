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
# Shift holds the scan enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set timed_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en test_mode}]]
set_input_delay {*}$outside -max 20.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs

set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
