# Weight tile, functional mode

# Core clock
create_clock -name clk -period 7.52 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the scan muxes and the reset bypass in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# A flat path from a register of the top to one of the tile, or back, is split at the tile pin so that the two
# parts add up to one period. Each part keeps its estimate (0.45 ns clock to output, 0.45 ns per mm of repeated
# wire at the slow corner) and half of the rest. The input delay is the top's part, the output delay the top's
# part of a path out of the tile.
#
#   pins    top register                        top path               top  tile  delay
#   rec_*   feeder capture register             0.5 mm                 0.8  0.4   3.8
#   bc_*    broadcast register, channel mouth   1.4 mm, 4 tiles        1.2  0.4   4.0
#   stall   east-edge ready registers, OR       1.1 mm, 20 loads       1.6  0.8   4.0
#   wt_*    east-edge lane port register        1.3 mm                 0.8  0.6   3.8
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Element record from the feeder
set record [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$outside -max 3.8 $record
set_input_delay {*}$outside -min 0.0 $record

# Epoch broadcast
set epoch [get_ports {bc_*}]
set_input_delay {*}$outside -max 4.0 $epoch
set_input_delay {*}$outside -min 0.0 $epoch

# Stall from the lane ready registers
set_input_delay {*}$outside -max 4.0 [get_ports stall]
set_input_delay {*}$outside -min 0.0 [get_ports stall]

# Lane word to the lane port registers
set word [get_ports {wt_valid wt_data[*]}]
set_output_delay {*}$outside -max 3.8 $word
set_output_delay {*}$outside -min 0.0 $word

# Scan chain ports, which carry no functional data but pass through the tiles at the top
set_input_delay {*}$outside -max 3.76 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.76 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted asynchronously and released through the tile's own synchronizer, so it has no clocked
# budget. Bound its wire to the synchronizer and leave out the hold check, which has no meaning here.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
