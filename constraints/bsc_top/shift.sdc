# Ponoka-BSC top, scan shift mode

# Both clocks at the tester rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Select the scan path of every flip-flop, open every clock gate and bypass the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Core chains and ports, half the period on each side
# Chain 1 is the top's own and chains 2 to 9 pass through the tiles, all on clk.
set core_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] lane*_ready modem_*}]
set_input_delay {*}$core -max 20.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] lane*_data[*] lane*_valid}]
set_output_delay {*}$core -max 20.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Bus chain and ports
set ahb_in [get_ports {scan_in[0] hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$bus -max 20.0 $ahb_in
set_input_delay {*}$bus -min 0.0 $ahb_in
set ahb_out [get_ports {scan_out[0] hreadyout hresp hrdata[*]}]
set_output_delay {*}$bus -max 20.0 $ahb_out
set_output_delay {*}$bus -min 0.0 $ahb_out

# Paths between the clocks
# Chains never mix the domains, so only functional logic crosses, and it captures nothing useful while
# shifting. Bound it to half the tester period and leave out hold between the unrelated clocks.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Resets
# In test mode the reset pins drive every flip-flop's clear directly and the tester holds them inactive
# while it shifts. Bound their trees and leave out the hold check of an input that does not change then.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
