# Tile clock tree settings

# The kit's fanout limit of 8 binds the clock nets too, so a leaf cluster takes 8 sinks at most
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# Buffer the branch points of the small gated trees
# Without it the tree builder joins all 16 leaf buffers of clk_back straight to its root buffer.
set cts_branch_distance 20

# Build the tree from buf_4 and buf_8
# Left to itself the tree builder uses buf_16 throughout, which costs about 4,000 um2 and doubles the register skew.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}

# Repair margins
set setup_margin 0.0
set hold_margin 0.05
