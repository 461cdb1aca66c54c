# Weight tile, flow constraints

# Time the functional mode with the scan and test inputs left free
# Repair then also covers the shift paths and the reset bypass, which sign-off times in the shift mode.
source constraints/bsc_tile/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Budget the test inputs like the scan ports
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 3.76 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
