Top clock tree and global route, first pass
===========================================

The placed top was taken into the flow's clock-tree and global-route
stages with the tile's settings (clusters of 8 sinks, ``buf_4`` and
``buf_8``) and no top-specific clock structure, to see each class of
problem once:

.. code-block:: text

   make bsc_top-finish THREADS=8

Dummy loads had to be switched off first: with them the tree builder
stopped with ``[ERROR CTS-0118] No phyiscal master cell found for dummy cell
sg13g2_inv_8``.

Clock tree
----------

The tree built in 21 s, but with the stock structure it is far from the
plan. The register arrivals before repair:

.. code-block:: text

   1.170         network latency u_handover_ctrl.pass_start_reg/CLK
           3.479 network latency u_handover_ctrl.search_id[3]_reg/CLK
   1.170   3.479 latency
           2.309 skew

After repair the worst setup slack was -1.00 ns and the worst hold slack
-1.19 ns. The tree builder takes the four tile clock pins and the six SRAM
clock pins as plain sinks, so neither the tiles' own insertion delay
(1.65 ns) nor the SRAMs' early clock of 1.0 ns is built in, and the clock
gates' subtrees are not balanced against the free branches.

Global route
------------

Global routing ran for 1,368 s through several rounds of 50 congestion
iterations (``GRT-0101 Running extra iterations to remove overflow``)
without clearing the overflow, and was stopped. The earlier congestion
estimate put the overflow along the north edge of tile 0, where the
element-table buses, lane 0 and the host data meet the north feeder strip.

What follows
------------

The top needs its own clock structure as the specification plans it: a
trunk from the south pin up the central channel to the tile clock pins,
balanced against the tiles' timing views, and the SRAM clock pins on
their own branches 1.0 ns ahead of the registers. The routing congestion
needs relief at the north feeder strip (wider strip, soft blockages, or the
host data buses routed round the SRAM row) before another global route.
Neither the routed top nor its sign-off run exists yet.
