# Ponoka-BSC top, flow constraints

# Time the functional mode with the scan and test inputs left free
# Repair then also buffers scan_en and test_mode and covers the shift paths and the reset bypass, which
# sign-off times in the shift mode.
source constraints/bsc_top/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Budget the test inputs
# scan_en reaches every flip-flop of both clocks through a tree of about 2 ns, so the budget is kept short.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 1.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
