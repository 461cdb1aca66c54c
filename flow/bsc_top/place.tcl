# Top placement settings

# Spread the cells over the strips and pockets
# The blocks take half of the core and the cells under a fifth of the rest. At 0.55 the placer keeps each
# unit together near its blocks and pins, and leaves room for the repair buffers.
set place_density 0.55
