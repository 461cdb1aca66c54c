Top clock tree: branches and delay chains
=========================================

The first top tree (record "Top clock tree and global route, first pass")
came from the tree builder alone and left 2.3 ns between registers. The
builder clusters the tiles, the SRAMs and the 57 clock gates on one macro
tree across the die and balances it only roughly against the free
registers, so neither the tiles' insertion delay nor the SRAMs' early clock
was built in.

The top now builds its clock in ``flow/bsc_top/cts.tcl``:

#. ``clk`` is split north of the south pin by a ``buf_16`` root into
   ``buf_8`` branches: free registers and clock gates, each in three
   regions (north feeder strip, engine strip, the rest), tiles and SRAMs.
#. The tree builder buffers each branch net, each gated net and ``hclk`` on
   its own (``-clk_nets``).
#. Delay cells (``dlygate4sd3_1``, ``dlygate4sd1_1``, ``buf_1``, with a
   ``buf_2`` next to a group of registers) are added from the top down:
   at each branch root, then at each clock gate's clock pin, then at each
   group of registers that shares a leaf buffer, each until its latest
   register reaches the target. The target is the latest register at the
   slow corner, or the tiles' registers (tile pin plus the tile's mean
   insertion delay of 1.547 ns from its timing view) if later. Tile pins
   are set to the target less their insertion, SRAM clock pins to the
   target less 1.0 ns.
#. The tree's cells are then fixed in place, so that later legalization
   cannot undo the balance.

The tile's timing views had been written with ideal clocks, so the top saw
the tiles' registers at their clock pins, 1.55 ns early. They are now
written from the tile's extracted parasitics against its built tree.

Result
------

Run of commit ``ed63f24`` (``make bsc_top-cts THREADS=4``), on placement
parasitics:

.. code-block:: text

   cts: 483 register leaves under 555 nodes, 10 blocks; target 2.815 ns at the slow corner, leaves 1.036 ns apart
   cts: 814 delay cells in all
   cts: clk at 2175 registers, slow corner: earliest 2.698, mean 2.793, latest 2.960, spread 0.262 ns
   cts: clk at 2175 registers, fast corner: earliest 1.281, mean 1.357, latest 1.609, spread 0.329 ns
   cts: slow corner, u_elem0.u_mem/A_CLK    clock pin at 1.756 ns
   cts: slow corner, u_tile0/clk            clock pin at 1.325 ns

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - branches and delay chains
   * - top register spread, slow
     - 2.309 ns
     - 0.262 ns
   * - top register spread, fast
     - not recorded
     - 0.329 ns
   * - SRAM clock ahead of the register mean, slow
     - none built
     - 1.00 to 1.04 ns
   * - setup slack after repair
     - -1.00 ns
     - +0.01 ns
   * - hold slack after repair
     - -1.19 ns
     - +0.05 ns

The cost is 814 delay cells and 1,899 fixed clock cells in all. The fast
corner spreads more than the slow one, because the delay cells and the
tile's buffers do not scale alike between corners. Skew across both levels
is measured by the project's skew script on the routed design, not here.

Regional branches
-----------------

Global routing (record "Top global routing: the north feeder strip") showed
the tree far slower than the tree builder's placement estimate: at the
90th percentile the registers arrived 0.85 ns later, all in the engine
strip, where a branch of the one register tree had crossed the element SRAM
row and was routed round it. The registers and gates north of the tiles now
have branches of their own, whose trunks run up the central channel. The
root and branch buffers moved from the 30 um gap between the south SRAMs,
where legalization had spread them and their delay chains up the channel
and made the root net 0.45 pF, into the south feeder strip.

A second balance on the global routes, delaying each early leaf to the 98th
percentile, was tried and dropped: it added 3,458 delay cells, raised the
latency to 4.3 ns and left 0.75 ns between registers at the fast corner,
where delay cells and buffers scale apart.

In the same run the stall path from the ready registers to element SRAM
2's ``A_MEN`` had missed by 0.29 ns, a third of it in the gates that
combined the registered readies. The readies are now combined ahead of one
register, ``stall_q``.
