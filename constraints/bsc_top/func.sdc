# Ponoka-BSC top, functional mode

# Core clock
create_clock -name clk -period 7.52 [get_ports clk]

# Bus clock
create_clock -name hclk -period 20.0 [get_ports hclk]

# Margins of both clocks
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The SRAM clock pins run 1.0 ns ahead of the registers around them, and the tiles' timing views carry the
# tiles' own insertion delay. The clock tree builds both offsets, so nothing here models them.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the scan muxes, the clock gates' test inputs and the reset bypasses in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Weight lanes
set lane_in [get_ports {lane*_ready}]
set_input_delay {*}$core -max 4.9 $lane_in
set_input_delay {*}$core -min 0.0 $lane_in
set lane_out [get_ports {lane*_data[*] lane*_valid}]
set_output_delay {*}$core -max 4.9 $lane_out
set_output_delay {*}$core -min 0.0 $lane_out

# Modem
set modem [get_ports {modem_*}]
set_input_delay {*}$core -max 3.4 $modem
set_input_delay {*}$core -min 0.0 $modem

# Core scan chains
# They carry no functional data, and the tiles take half a period at their scan pins, so the ports get
# 2.0 ns and the wires to the tiles the rest.
set chain_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core -max 2.0 $chain_in
set_input_delay {*}$core -min 0.0 $chain_in
set chain_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -max 2.0 $chain_out
set_output_delay {*}$core -min 0.0 $chain_out

# AHB-Lite
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$bus -max 8.0 $ahb_in
set_input_delay {*}$bus -min 0.0 $ahb_in
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$bus -max 8.0 $ahb_out
set_output_delay {*}$bus -min 0.0 $ahb_out

# Bus scan chain, half a period on each side
set_input_delay {*}$bus -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[0]}]

# Bus handshake between hclk and clk
# Each toggle passes a two-stage synchronizer and the address, data and response are held until the far side
# has seen it, so no path between the domains is timed against the other clock. Bound every crossing to one
# core period so that held data always lands before its toggle can be seen, and leave out hold, which has no
# meaning between unrelated clocks.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Resets
# Both resets are asserted asynchronously and released through synchronizers, in the top and in each tile,
# so they have no clocked budget. Bound their wires to the synchronizers and the tile pins, which lie up to
# 1.5 mm from the pins, and leave out hold.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
