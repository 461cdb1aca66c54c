# Top repair after routing

# Size for setup and buffer for hold on the extracted wires
# A buffer that the repair puts into a long net leaves both halves without extracted wires, and the
# repair then sees them far faster than they are routed.
set eco_design_repair 0
set eco_setup_args {-skip_buffering -skip_gate_cloning}

# Aim 0.15 ns above zero
# The repair stages see the fill that their own layout would get, and the fill after the clock trim differs
# from it. The first filled build lost 0.19 ns on its worst path between the trim's extraction and the final one.
set setup_margin 0.15

# Leave 50 ps of hold to the sign-off extraction
# The flow's extraction and the sign-off run's agreed on the earlier layout, but the hold buffers' own short
# nets are timed here without extracted wires.
set hold_margin 0.05

# Hold the core clock's input ports 0.1 ns further
# Flat timing takes the ports' reference register from the mean of both levels' registers, which lay 0.04 ns
# ahead of the sign-off run's reference at the fast corner, and three modem inputs of the first layout with
# a clock branch for each strip missed hold there by up to 0.012 ns.
if {![info exists ::core]} {
  error "eco: the SDC set no reference for the core clock's ports"
}
set_input_delay {*}$::core -min -0.1 -add_delay [get_ports {lane*_ready modem_* scan_in[1] scan_in[2] scan_in[3] \
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]

# Stop the router where the top's detailed route stops
set route_iterations 30

# Protect every rerouted net within 5% of the antenna rule, as the detailed route stage does
set antenna_margin 5

# Size up the drivers of slow register clock pins and SRAM inputs
# The sign-off run of the first finished top found two register clock pins at 178 ps at the typical corner
# (against 150), on a leaf net that crosses the north element SRAM row, and one SRAM address pin 0.9 ps over
# its 0.6 ns limit.
set eco_slew_sizing 1
set eco_macro_cells {RM_IHPSG13_1P_256x64_c2_bm_bist}

# Tune the clock tree on the extracted wires ahead of the repair
source flow/bsc_top/clock_tree.tcl
source flow/bsc_top/clock_tune.tcl
