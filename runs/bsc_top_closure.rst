Top tile edges, clock buffers beside the SRAM rows and global-route sessions
=============================================================================

The top routed by the flow at commit ``7c19780`` stopped with three shorts
between ``host_elem_rdata[102]`` and a VSS Metal5 strap over tile 1, one
antenna violation, and its registers' clock arrivals 1.15 ns apart. This
record follows the runs that took the top from there. Every run is
``make bsc_top-route THREADS=8`` in the build folder, from the stage whose
inputs changed.

Tile straps and the tiles' pin edges
------------------------------------

The tile's pins lie on its north and south edges on Metal2. The top's
Metal5 straps over a tile started 10 um into it with a pitch of 40 um, so
the last one ran from 1.6 to 3.6 um inside the north edge, and a net whose
global route ran over the tile reached its pin only across the strap. The
straps now start 26.32 um into the tile (``flow/bsc_top/pdn.tcl``), which
keeps eight of them 25.3 um clear of both edges.

The route of the next layout (commit ``ef7d6dc``) left a new short on
Metal5, between two broadcast nets, ``bc_gain_a[6]`` and ``bc_tag[1]``, at
(724.4, 567.0) um, 4 um inside tile 0's south edge. Both run from the
handover controller in the west strip along tile 0's south edge on Metal5,
side by side, jogging round the same obstacles every 100 um, to the pins
of tiles 0 and 1. The global router's gcells (7.2 um) straddle the tile
edge, so their guides allow Metal5 just inside the tile. Four rounds of
rerouting both nets with the marker's spot obstructed (5 um round, held
through the detailed route) left the short in the same place. The top's
floorplan now blocks Metal5 for signals 8 um deep along each tile's north
and south edges (``flow/bsc_top/floorplan.tcl``), so that nets reach the
edge pins from the channels only.

Antennas and markers after detailed routing
-------------------------------------------

The route stage repaired antennas in two rounds and then rerouted the nets
of markers in two more. In the run of ``ef7d6dc`` the first detailed route
ended with no marker in 20 iterations; the antenna repair then found 134
violating nets (262 diodes), 8, and 1, and the detailed route after the
second repair brought the broadcast short. The stage now runs one loop of
up to four rounds, each repairing the antennas and rerouting the marker
nets that the last detailed route left, then routing in detail once
(``flow/common/route.tcl``). In that run the last antenna violation
cleared in the third round; the short stayed, as above.

While that run was in its last round, its ``route.tcl`` was edited; OpenROAD
reads a script as it runs, and the session stopped on a garbled line
(``estimate_parasitics -globad``). The run was repeated with the committed
script, and the results above are from the repeat.

Clock tree buffers across the north element SRAM row
----------------------------------------------------

On the routed database of ``7c19780`` (flow extraction, slow corner), the
arrival at each clock buffer's output was compared with the placement
estimate that the tree was balanced on. The stages that lost most (0.15 to
0.36 ns each, 12 ns in all over 3,213 clock nets) were tree buffers that
legalization had moved across the north element SRAM row from both their
driver and their loads, for example ``clkbuf_3_1_1_clk_registers`` at
y = 1,156 um, driven from y = 910 um and driving registers at y = 930 um:
both its nets are routed round the row. The clock tree stage now moves each
tree buffer whose nets cross an SRAM to the centre of its driver and loads,
or to whichever side of the SRAM that centre falls on crosses fewest, then
legalizes again (``place_clock_tree`` in ``flow/bsc_top/clock_tree.tcl``):
31 buffers moved, 23 are left with one net across the row.

.. list-table::
   :header-rows: 1

   * - run
     - register clock spread, slow (ns)
     - where
   * - ``7c19780``
     - 0.380 / 1.187 / 1.147
     - clock tree (placement) / global route / flow extraction
   * - ``ef7d6dc``
     - 0.302 / 0.714
     - clock tree / global route, session taken
   * - ``389cef7``
     - 0.302 / 1.034
     - clock tree / global route, session taken

The spread at global route moves with the routes: the same tree gave
0.714 ns in one run and 1.034 to 1.384 ns in the three sessions of the
next, whose global routes differ because the floorplan's Metal5 band
changed the gcells' capacity along the tile edges.

The same comparison on the routed, unfinished database of ``389cef7``
(flow extraction, slow corner) puts the largest losses now on nets that
still cross the row or run up the crowded channels:

.. code-block:: text

   loss   net                              driver at    from           estimate  routed (ns)
   0.321  clknet_1_0_2_clk_registers       (978, 1069)  (978, 820)     0.177     0.499
   0.312  clknet_1_1_1_clk_srams           (847, 1156)  (954, 740)     0.322     0.634
   0.171  clknet_2_2_0_clk_gates_north     (967, 948)   (978, 661)     0.237     0.408
   0.167  clknet_4_5_0_..snapshot_gclk     (528, 1156)  (535, 1009)    0.134     0.301

The first sits in the channel between the two north element SRAMs, which
the global route fills (below), and its nets are taken round it; the
others run from the north feeder strip or the central channel to loads
beyond the row. 36 clock stages lose more than 50 ps, 7.2 ns in all, and
the register leaves spread over 1.95 ns where the estimate had 1.61 ns
(tile and SRAM branches included). Buffering these crossings at a gap with
room, or balancing against global-routed clock wires, is the next step;
neither was run.

Global-route sessions
---------------------

The top routes globally in three sessions, each routing every net afresh.
The fresh routes differ widely, and a few nets that cross the north SRAM
row come out over 0.4 pF where the channel between the two element SRAMs
is full: one, from ``_10345_`` (an ``o21ai_1`` in the engine strip) to the
row-crossing buffer ``detour4058`` below the channel, ran west to the west
strip, down, and then over tiles 0 and 1 on Metal5 and back, about 3 mm,
0.67 pF. The congestion map of the global route shows the channel between
the element SRAMs at 90 to 100% of its capacity and the west strip's outer
70 um at 26 to 46%.

Until ``7c19780`` the last session routed afresh and only reported; with
the tile straps moved it came out at -3.02 ns where the session before had
ended its repair at 0.00 ns. Each session now repairs once and records its
slack, and the best becomes ``grt.odb`` (``flow/common/pick_session.tcl``):

.. code-block:: text

   commit    session 1        session 2        session 3        taken
   ef7d6dc   -6.17 / -0.28    +0.032 / -0.443  +0.009 / -0.462  2
   389cef7   -0.253 / -0.501  +0.002 / -0.512  +0.002 / -0.621  2

(setup / hold slack in ns after each session's repair, global-route
parasitics, slow corner for setup and fast for hold).

Detailed route and repair after routing
---------------------------------------

To be completed with the run of ``389cef7``.
