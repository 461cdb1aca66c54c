Tile clock tree and routing
===========================

The placed tile was taken through the clock tree, global and detailed
routing, fill and GDS with 8 threads:

.. code-block:: text

   make bsc_tile-finish THREADS=8

The target runs the stages ``cts``, ``grt``, ``route`` and ``finish`` in
turn, each from the database of the one before. You can stop at any of them
(``make bsc_tile-cts``, for example). Each stage writes its database, log and
run time to ``build/bsc_tile``, and ``finish`` writes ``final.odb``,
``final.def``, ``final.v``, ``final.spef`` and ``final.gds``.

Clock tree
----------

The tree is built with leaf clusters of at most 8 sinks within 60 um, a
buffer every 100 um and a buffer at every branch point more than 20 um long.
The tree builder takes each of the five clock gates as a sink of its own and
builds a subtree for each of the eight clock nets that it finds. After the tree the flow constraints are read again with
``::clock_tree_built`` set, so the port budgets count from the mean register
arrival. Setup and hold are then repaired at both corners with a hold margin
of 0.05 ns.

The first tree left the root buffer of ``clk_back`` with a fanout of 16, one
net to all its leaf buffers, because every branch of that small tree was
shorter than the buffer distance. Buffering the branch points cured it. The
tree builder also chose ``sg13g2_buf_16`` for every buffer. Limiting it to
``sg13g2_buf_4`` and ``sg13g2_buf_8`` gave a smaller and better balanced
tree:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_8.
   [INFO CTS-0036]  inserted 28 delay buffers
   cts: clk at 353 registers, slow corner: earliest 1.646, mean 1.667, latest 1.737, spread 0.091 ns
   cts: clk at 353 registers, fast corner: earliest 0.715, mean 0.727, latest 0.755, spread 0.041 ns
   [INFO RSZ-0032] Inserted 121 hold buffers.

Both trees were routed and signed off, so the table compares finished
layouts. Timing is signoff's, with extracted parasitics and propagated
clocks, setup at the slow and hold at the fast corner of ``func``.

.. list-table::
   :header-rows: 1

   * - tree buffers
     - clock buffers
     - insertion (ns)
     - register skew (ns)
     - clock slew (ps)
     - setup WNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - ``buf_16``
     - 199
     - 1.803
     - 0.243
     - 31.7
     - +0.365
     - +0.028
     - 107,750
   * - ``buf_4``, ``buf_8``
     - 195
     - 1.649
     - 0.115
     - 47.8
     - +0.750
     - +0.067
     - 103,787

The register skew of 0.115 ns is well inside the 0.6 ns of the
specification, and the registers on port paths are within 0.034 ns of the
mean arrival. Note that ``report_clock_skew`` reads 0.52 ns on the same tree,
because it pairs a launch and a capture at different corners. The flow prints
the spread of the register arrivals at each corner instead.

Global routing
--------------

Signals and the clock are routed on Metal2 to Metal4 with 65% of Metal2
and 15% of Metal3 and Metal4 held back. The first global route had no
overflow:

.. code-block:: text

   Metal2           14352          9321           64.95%             0 /  0 /  0
   Metal3           43837         17704           40.39%             0 /  0 /  0
   Metal4           35100          4304           12.26%             0 /  0 /  0
   Total            93289         31329           33.58%             0 /  0 /  0

On the global-route parasitics the flow constraints missed setup by 0.25 ns,
on 32 paths from ``scan_en`` into the ``SCE`` pins. repair_timing removed one
buffer and resized one gate, which brought the worst
slack to +0.35 ns, and found no hold misses. One diode was inserted for an
antenna, and the incremental routes had no overflow either. The stage refuses
to write ``grt.odb`` when setup or hold is below -0.1 ns, so detailed routing
never starts on a tile that misses timing.

Detailed routing
----------------

Fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap) are placed
before detailed routing. The router converged in five iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1478.
   [INFO DRT-0199]   Number of violations = 527.
   [INFO DRT-0199]   Number of violations = 535.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

check_antennas then found one net over the ratio. The flow removed the fill,
added a diode, filled again and rerouted, which took two more iterations to
0 violations, and the final check found no antenna violation. The wire length
is 234,812 um with 52,728 vias, none above Metal4. A route that ends with
router markers or antenna violations is written as ``route_unfinished.odb``
instead, and the stage fails, so ``finish`` never streams it.

Sign-off
--------

``finish`` extracts the routed tile with the platform's OpenRCX rules and
times the flow constraints once more (setup +0.53 ns, hold +0.07 ns). The
sign-off run was

.. code-block:: text

   signoff run signoff/bsc_tile.toml -j 8 --out OUT --only placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,drc,lvs

Every item of these checks passed: check_placement, the supply grid, router
rules, opens and shorts (0), antennas, slack in both modes at all three
corners, clock slew and port skew, slew, capacitance and fanout, the SDC
checks, and the KLayout DRC (0 markers) and LVS of ``final.gds``. Each check
still fails on its own pending row, because the rows in the list of open
sign-off items name ``bsc_*`` and the top is not routed yet.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, ``func``, slow corner
     - +0.750 ns (``record[13]_reg`` to ``g_lane[1].u_weight.sum_q[18]_reg``)
   * - hold, ``func`` and ``shift``, fast corner
     - +0.067 ns (``rec_data[42]`` to ``record[42]_reg``)
   * - setup, ``shift``, slow corner
     - +17.3 ns
   * - clock latency, slow corner
     - 1.649 ns
   * - register skew
     - 0.115 ns
   * - clock slew, typical corner
     - 47.8 ps
   * - utilization
     - 68.5%
   * - router and DRC markers
     - 0 and 0

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - clock tree and repair
     - 11.4 s
     - 199 MB
   * - global routing, repair and antennas
     - 10.7 s
     - 321 MB
   * - fill and detailed routing
     - 187 to 250 s
     - 1,602 MB
   * - final views and extraction
     - 4.8 s
     - 241 MB
   * - GDS
     - 2.6 s
     - 417 MB

Not checked: the gate-level simulation, equivalence, power, IR drop,
crossings, the density rules of the DRC deck and the RTL and structure checks
were not run on the routed tile. The flow's own timing reads one OpenRCX
extraction for both corners, while signoff scales it by 1.12 and 0.88. The
tile's timing views for the top are still written from ``place.odb``.
