# Weight tile, scan shift mode

# Core clock at the tester rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Select the scan path of every flip-flop, open every clock gate and bypass the reset synchronizer
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# The top and the tile split the 40 ns period in halves, since the wires are those of the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
set data_in [get_ports {rec_valid rec_data[*] bc_* stall}]
set_input_delay {*}$outside -max 20.0 $data_in
set_input_delay {*}$outside -min 0.0 $data_in
set word [get_ports {wt_valid wt_data[*]}]
set_output_delay {*}$outside -max 20.0 $word
set_output_delay {*}$outside -min 0.0 $word

# Reset
# In test mode rst_n drives every flip-flop's clear directly and is held inactive by the tester while it
# shifts. Bound its tree and leave out the hold check of an input that does not change during a shift.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
