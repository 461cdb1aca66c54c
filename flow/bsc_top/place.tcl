# Top placement settings

# Spread the cells over the strips and pockets
# The blocks take half of the core and the cells under a fifth of the rest. At 0.55 the placer keeps each
# unit together near its blocks and pins, and leaves room for the repair buffers.
set place_density 0.55

# Time the tiles and SRAMs as the tree will clock them
# The tiles' timing views carry their own insertion delay of about 1.55 ns, and the tree clocks the SRAMs
# 1.0 ns ahead of the registers. With ideal clocks the same offsets are set as latencies on their clock pins,
# so that timing-driven placement and repair see those paths as they will be. The tree replaces them.
set_clock_latency -1.55 [get_pins {u_tile0/clk u_tile1/clk u_tile2/clk u_tile3/clk}]
set_clock_latency -1.0 [get_pins {*u_mem/A_CLK}]

