Tile placement
==============

The tile was run from synthesis through detailed placement with scan:

.. code-block:: text

   make place LEVEL=bsc_tile

Floorplan
---------

The die is 499.20 x 332.64 um (aspect 1.501) and the core 477.12 x 317.52 um
in 84 rows, sized for 58.0% utilization from the synthesized cell area of
87,904 um2. Scan replacement raises it to 63% before the grid is built, and
port buffers, tie cells and repair_design to 64% (97,078 um2) after
placement. The power grid is Metal1 rails under Metal4 straps (2.2 um wide,
75.6 um pitch), which are the tile's supply pins. ``make check`` passes on the
placed database.

Timing
------

Timing is at the slow corner with 5% derates, 0.225 ns setup uncertainty,
ideal clocks and placement parasitics. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - SDC
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - ``func.sdc``
     - +1.198
     - 0
     - +0.09
   * - ``shift.sdc``
     - +8.80
     - 0
     - +0.09
   * - ``flow.sdc`` (scan inputs free)
     - +0.59
     - 0
     - +0.09

The worst functional path runs from ``record[3]_reg`` to
``g_lane[1].u_weight.sum_q[17]_reg``: 0.62 ns clock to output, two fanout
buffers of 0.66 and 0.52 ns for the x bit, then 24 gates of the carry-save
tree (13 ``nand2``, 5 ``xnor2`` or ``xor2``, the rest ``inv``, ``o21ai`` and
``a21oi``), arriving at 5.715 ns against
6.913 ns. The twelve worst paths all start at ``record[3]`` or ``record[13]``
and end in the sum and carry registers, eleven of them in lane 1. Port paths keep at least 2.4 ns
(``bc_gain_b[5]`` to ``gain_b[5]_reg``), and ``stall`` reaches the gate enables
with 2.7 ns. In ``flow.sdc`` the worst path is ``scan_en`` into the ``SCE``
pins through a chain of six ``buf_1`` that repair_design built.

A trial global route on Metal2 to Metal4 had no overflow at 21% usage.

Synthesis and placement options
-------------------------------

Each row is one run from synthesis to placement with scan, in a scratch
folder, with functional slack as above.

.. list-table::
   :header-rows: 1

   * - ABC script
     - ABC buffers
     - timing-driven
     - cells
     - WNS (ns)
     - TNS (ns)
   * - delay
     - kept
     - no
     - 8,414
     - -1.18
     - -44.2
   * - Yosys default
     - kept
     - no
     - 6,944
     - -1.58
     - -42.8
   * - speed (``&if``)
     - kept
     - no
     - 7,788
     - -0.85
     - -33.9
   * - delay
     - removed
     - no
     - 8,414
     - +0.48
     - 0
   * - delay
     - kept
     - yes
     - 8,414
     - +0.57
     - 0
   * - delay
     - removed
     - yes
     - 8,414
     - +1.20
     - 0
   * - Yosys default
     - removed
     - yes
     - 6,944
     - +0.64
     - 0
   * - speed (``&if``)
     - removed
     - yes
     - 7,788
     - +0.89
     - 0

ABC builds its fanout trees as chains of weak buffers, and repair_design then
splits each link again, so an x or y bit of the record took 3.2 ns to reach
the tree. Removing ABC's buffers at the floorplan and placing timing-driven
fixed that, and the flow now does both with the delay script. Timing-driven
placement ran without trouble on the scan flip-flops.

Scan
----

execute_dft_plan stitched two chains of 177 and 176 flip-flops into the RTL's
``scan_in[1:0]`` and ``scan_out[1:0]``, ending on ``record[47]_reg`` and
``g_lane[0].u_weight.carry_q[11]_reg``. The flow refuses a chain that ends on
a synchronizer's first stage.

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 5.2 s
     - 200 MB
   * - floorplan
     - 0.8 s
     - 139 MB
   * - placement
     - 14.9 s
     - 188 MB

Not checked yet: the clock tree is not built, so latencies, skew and the
gating checks against a real tree are open, and nothing is routed.
