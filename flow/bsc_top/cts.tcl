# Top clock tree

# Leaf clusters of 8 sinks at most, for the kit's fanout limit
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_branch_distance 20

# Build the tree from buf_4 and buf_8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}

# Repair margins
set setup_margin 0.0
set hold_margin 0.05

# Keep the row-crossing buffers through timing repair on placement estimates
set timing_repair_args {-skip_buffer_removal}

# Route the clock at the default width and spacing
# The branches, gated nets and delay chains make some 2,000 clock nets, and with the tree builder's rule of
# double spacing on their roots global routing overflowed where a congestion estimate without the tree
# had none.
set cts_ndr none

# Balance without dummy loads
# At the top the tree builder asks for sg13g2_inv_8 as a dummy load and stops with CTS-0118, since it finds no
# physical cell for it.
set cts_dummy_loads 0

# Split, balance and hold the tree
source flow/bsc_top/clock_tree.tcl
