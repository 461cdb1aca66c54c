# Top repair after routing

# Size for setup and buffer for hold on the extracted wires
# A buffer that the repair puts into a long net leaves both halves without extracted wires, and the
# repair then sees them far faster than they are routed.
set eco_design_repair 0
set eco_setup_args {-skip_buffering -skip_gate_cloning}
