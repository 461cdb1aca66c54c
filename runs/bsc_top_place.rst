Top placement
=============

The top level was run from synthesis through detailed placement, with the
tile views written from the tile's placed database:

.. code-block:: text

   make bsc_top-tile-views      # build/bsc_top/tile: abstract and three timing models
   make bsc_top-place           # synthesis, floorplan and placement of the top
   make bsc_top-check-floorplan # the top's floorplan targets
   make bsc_top-congestion      # global route estimate, about 4 minutes

Synthesis
---------

The first synthesis of the top, with ``bsc_tile`` as a black box, gave 7,970
cells and 161,922 um2. The first run below used the RTL of that time: 8,069 cells and
163,309 um2, of which 2,237 are ``sg13g2_dfrbpq_1``, 59 are clock gates and
431 are buffers. Synthesis needs the partition's instances stripped of the
parameter ``lane`` that the black box takes over from the tile's generate
loop (``setparam -unset lane t:bsc_tile`` after ``read_slang``). Without it
``synth.v`` holds ``bsc_tile #(.lane(...))``, which OpenROAD cannot read.

Floorplan
---------

The tile came out at 499.20 x 332.64 um, so the two SRAM rows (2 x 784.48 um
and the 50 um gap) set the width. The die is 1829.28 x 1296.54 um and the core
1809.12 x 1273.86 um. ``flow/bsc_top/floorplan.tcl`` derives both from the
block sizes and these strips:

.. list-table::
   :header-rows: 1

   * - strip
     - size (um)
     - holds
   * - west
     - 150
     - handover controller, modem and bus pins, the wires round the north SRAM row
   * - east
     - 40
     - lane pins
   * - engine
     - 100
     - pointing engine, beam SRAM capture registers
   * - feeder (2)
     - 50
     - feeders, lanes 0 and 3, host write data
   * - channel
     - 50
     - broadcast, stall and clock wires

Beside each tile row a 285 um pocket remains between the SRAM rows. The
placer put ``core_regs``, ``handover_ctrl`` and ``ahb_slave`` in the west one
and the lane ports in the east one. The 11,606 placed cells take 191,256 um2,
18% of the core that the blocks leave free.

The tile's abstract obstructs Metal1 to Metal4 over its core only. OpenROAD's
global router takes a block's Metal4 obstruction as blocking Metal5 above it
as well (Metal5 capacity fell from 671,452 to 481,878 with the four tiles in,
and a test block with Metal4 obstructed alone lost Metal5 too). The flow
therefore drops the Metal4 obstruction from the abstract, and the top blocks
Metal4 over each tile, and Metal1 to Metal4 over the tile's side margins, with
obstructions of its own that spare the supply nets.

Timing
------

Timing is at the slow corner with 5% derates, 0.225 ns setup uncertainty,
ideal clocks and placement parasitics, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - SDC
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - ``func.sdc``
     - -0.256
     - -0.26
     - -0.79
   * - ``shift.sdc``
     - +3.81
     - 0
     - -0.79

One endpoint fails. The path runs from ``u_core_regs.acc_addr[11]_reg``
through the host read decode and mux to ``u_core_regs.ack_rdata[12]_reg``:

.. code-block:: text

   0.531    0.531 ^ u_core_regs.acc_addr[11]_reg/Q (sg13g2_dfrbpq_1)
   0.809    2.190 v place3093/X (sg13g2_buf_1)          7 loads, 0.172 pF
   1.211    6.823 ^ _10216_/Y (sg13g2_a21oi_1)          0.115 pF
   0.506    7.329 ^ place2607/X (sg13g2_buf_8)
            7.073   data required time
           -0.256   slack (VIOLATED)

The mux gathers the read data of all six SRAMs and the registers, so its
gates spread over the die and weak cells drive long wires. A trial
``repair_timing -setup`` on the placed database resized one gate and gave
+0.370 ns with no failing endpoint, so the RTL needs no change for this
path. The next paths keep 0.52 ns (the same mux), 0.54 ns (``ready_q`` to the
handover controller's search gate) and 0.63 ns (``u_pointing_engine.rot``).

Against the port budgets of the tile's own constraints, the top's part of
each path stands as follows (latest arrival at a tile pin, or the wire from a
tile pin to the lane port register):

.. list-table::
   :header-rows: 1

   * - pins
     - budget (ns)
     - top's part (ns)
     - worst pin
   * - ``rec_*``
     - 3.8
     - 0.98
     - ``u_tile2/rec_data[43]``
   * - ``bc_*``
     - 4.0
     - 1.14
     - ``u_tile2/bc_gain_b[5]``
   * - ``stall``
     - 4.0
     - 3.92
     - ``u_tile0/stall``
   * - ``wt_*``
     - 3.8
     - 0.17
     - ``u_tile3/wt_data[15]``

``stall`` has 0.08 ns left: the OR of the ready registers is split between a
``nand2_1`` in the east pocket and a ``nor2_1`` 0.11 pF of wire away, driven by
a ``buf_1``, before a buffer tree of 2.0 ns to tile 0. The tile views carry
a clock tree path of 2.28 ns (rise) from the tile's placed database, and with
ideal clocks at the top OpenSTA counts ``clk`` to ``wt_data[15]`` as -0.735 ns,
so the ``wt_*`` slack of 7.3 ns is not meaningful before the top's tree. The lane outputs keep 1.12 ns, the lane readies 2.0 ns, the
modem inputs 2.9 ns. The clock crossings keep 3.3 ns (clk to hclk) and
6.95 ns (hclk to clk) under their 7.52 ns bounds.

The hold misses are the SRAM inputs (``u_beam_b.u_mem`` at -0.330 ns and the
like), which the clock tree will answer with the SRAM clock 1.0 ns early.
With that offset modelled as an ideal latency of -1.0 ns at every ``A_CLK``,
the worst hold is +0.01 ns (``ready_q`` inputs), setup stays -0.256 ns, and
the ``A_MEN`` pins, fed from ``stall``, keep 1.10 ns.

Congestion
----------

A global route with the adjustments 0.65 (Metal2), 0.5 (Metal3) and 0.15
(Metal4, Metal5) used 22.9% of the resources:

.. code-block:: text

   Metal2          102778         31705           30.85%             0 /  1 /  1
   Metal3          176252         61246           34.75%             1 /  0 / 16
   Metal4          252006         38603           15.32%             1 /  3 / 144
   Metal5          463667         96450           20.80%             3 /  1 / 32
   Total           994703        228004           22.92%             5 /  5 / 193

The 193 overflows lie along the north edge of tile 0 (x 400 to 900 um, y 800
to 950 um), on ``host_elem_rdata``, lane 0's ``wt_data``, ``elem_din`` and
``elem_dout``: the tile's record and lane pins and the north feeder strip,
where every bus between the west pocket and feeder 0 meets. On the global
routes the worst slack reads -8.23 ns, from nets that the router took round
the SRAM rows (the read mux's ``_09944_`` drives 0.41 pF there against about
0.1 pF at placement). Repair after global routing has to buffer them.

.. list-table:: Floorplan steps
   :header-rows: 1

   * - run
     - die (um)
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - overflow
   * - west strip 60 um, first RTL, tile abstract with Metal4
     - 1739.52 x 1296.54
     - -0.708
     - -1.07
     - 5
     - 8,831
   * - the same, Metal4 blocked by the top
     - 1739.52 x 1296.54
     - -0.708
     - -1.07
     - 5
     - 1,273
   * - west strip 150 um, current RTL
     - 1829.28 x 1296.54
     - -0.256
     - -0.26
     - 1
     - 193

The last step changed the RTL too (99 more cells), so its timing gain is not
the strip's alone. At 60 um about 290 nets between the engine strip and the
west pocket crossed the north SRAM row, over which they have no vertical
layer.

Run times were 4 s for synthesis, 2 s for the floorplan, 21 s for placement
and 4 minutes for the global route, with 4 threads.

Not checked
-----------

The top's own scan chains (bits 8 and 9) are not stitched, because the flow's
chain script numbers its chains from port bit 0. Flip-flops are
not swapped for their scan twins at the top either, so placement and timing
lack that area and the scan mux delay. The tile views come from the tile's
placed database with ideal clocks. Nothing was routed in detail.

Repair and scan stitching
-------------------------

The next run changed three things. The register read multiplexer of
``core_regs`` now takes a one-hot select registered a cycle ahead, so the
address decode left the path, and synthesis gave 8,059 cells. Placement runs
``repair_timing -setup`` after
``repair_design``. The top's own flip-flops became scan flip-flops, stitched
into two chains (``scan_in[0]`` for ``hclk`` with 91 flip-flops and
``scan_in[1]`` for ``clk`` with 2,146), because the DFT planner numbers chains
from bit 0 and counts its limit per clock domain.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - placed cells
     - cell area (um2)
   * - before
     - -0.256
     - -0.26
     - -0.79
     - 11,606
     - 191,256
   * - read select registered, repair, scan
     - +0.15
     - 0
     - -0.70
     - 11,722
     - 224,782

The first stitched run put the bus chain on ``scan_in[9]`` only in the SDC,
and the planner's third chain landed on a tile's scan input. Both showed as
-3.75 ns and -1.71 ns port paths between ``hclk`` and a tile, and were fixed
in the chain count and the SDC. The hold misses are still the SRAM inputs,
which wait for the clock tree's early SRAM clock. Congestion was not
estimated again for this run.

Views of the finished tile
--------------------------

The top now reads its tile views from the routed tile, whose timing
models carry the tile's clock tree. With ideal clocks at the top, the
element-table read path from ``u_core_regs.acc_addr[11]_reg`` through the
four feeders' read data then missed by 0.13 ns. The selected half is now
registered next to the response (one more cycle a table read), and the
worst path is the stall path from ``u_lane_ports.ready_q[2]_reg`` to the
handover controller's search clock gate.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - views of the finished tile
     - -0.134
     - -0.13
     - -1.00
   * - element read data registered
     - +0.235
     - 0
     - -0.99
