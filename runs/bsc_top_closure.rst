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
of markers in two more. On the layout of ``ef7d6dc`` the first detailed
route ended with no marker in 20 iterations; the antenna repair then found
134 violating nets (262 diodes) and 8, and the detailed route after the
second repair brought the broadcast short, which two rounds of rerouting
left, with one antenna violation (``_00432_``, Metal2 ratio 237 against
200). The stage now runs one loop of up to four rounds, each repairing the
antennas and rerouting the marker nets that the last detailed route left,
with the markers' spots obstructed through the detailed route, then
routing in detail once (``flow/common/route.tcl``, committed in
``389cef7``). Run on the same layout, the loop cleared the last antenna
violation in its third round; the short stayed in all four.

That first run on ``ef7d6dc`` stopped before writing its database:
``route.tcl`` was edited while the run was in its last round, OpenROAD
reads a script as it runs it, and the session stopped on a garbled line
(``estimate_parasitics -globad``). The figures of its rounds above come
from its log.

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

(setup and hold slack in ns after each session's repair, on global-route
parasitics, the worst over both corners).

Detailed route
--------------

With the Metal5 band 8 um deep (commit ``389cef7``), a net from a gate at
the top of the central channel to tile 1's north pins ran over the tile
along the gcell row that the band left 1.8 um of, and left four markers on
Metal4 at the tile's north edge through all four rounds. The band now ends
on the global router's gcell grid (7.2 um from the die's origin), at least
6 um inside each edge: Metal5 is blocked for signals from 562.76 to
568.80 um over tiles 0 and 1, for example (commit ``b9fbfb7``).

The run of that commit took global-route session 3 (setup +0.004 ns, hold
-0.269 ns, register clock spread 0.714 ns), and the detailed route ended
clean in 1,012 s on 8 threads: no marker after the first detailed route,
and antenna violations on 133, 15, 4 and 1 nets repaired in four rounds.

Repair after routing
--------------------

The repair stage (``make bsc_top-eco``) read the route extracted by the
flow with the sign-off run's corner scaling: setup +0.07 ns, hold -0.30 ns
(163 endpoints, -5.43 ns in all, worst at ``u_beam_a.u_mem/A_DIN[57]``). It
added 52 hold buffers, with 50 ps of margin, and the detailed route of the
changed nets ended clean. The first sign-off run of that layout (commit
``b9fbfb7`` with the stage's hold buffers) passed setup and hold (+0.055
and +0.035 ns), the layout deck and LVS, and missed on three things:

- 239 of the row-crossing buffers shared their names with their output
  nets (``detour4027`` driving ``detour4027``), which the sign-off run's
  Verilog reader refused (rtl, structure, equiv, crossings, gatesim, power,
  ir) and which left those nets without parasitics. The finish stage now
  renames such nets (``detour4027_net``).
- Two register clock pins at 178 ps at the typical corner (limit 150 ps),
  ``u_pointing_engine.snap_seg_a[3]_reg`` and ``snap_seg_b[3]_reg``: both
  lie south of the north element SRAM row, on leaf nets whose buf_8 and
  other loads lie north of it.
- One SRAM address pin 0.9 ps over its 0.6 ns slew limit
  (``u_elem0.u_mem/A_ADDR[5]``, driven by an ``a21oi_1`` 400 um away).

The repair stage now also sizes up the drivers of pins over a slew limit,
of register clock pins over 0.2 ns at the slow corner (about 150 ps at the
typical one) and of SRAM inputs over 0.55 ns; sizing keeps every net as
extracted. On the top it sized four drivers (the two leaf buffers to
buf_16, the address driver to ``a21oi_2``, and ``place3422`` driving
``u_elem3.u_mem/A_DIN[31]`` to buf_4). A first version counted the tiles'
inputs as macro inputs and sized 265 drivers, and the resized cells of the
held clock tree were not legalized (DPL-0033); both were corrected before
the run that was kept.

Sign-off of the top
-------------------

The layout of commit ``cb5f50c`` (``make bsc_top-finish THREADS=8``): the
flow's extraction gives setup +0.04 ns and hold +0.04 ns, the top's
registers 0.635 ns apart at the slow corner and 0.284 ns at the fast one.

.. image:: bsc_top_final.png

(``flow/common/picture.tcl`` on ``build/bsc_top/final.odb``.)

``signoff run signoff/bsc_top.toml``, after the pending rows of slack,
clocks, electrical and drc were removed as the run asked:

.. code-block:: text

   figures: ... cell_area_um2=3.0958e+05 wire_length_um=1.8767e+06 power_mw=34.877 period_ns=7.52
            setup_slack_ns=0.040395 hold_slack_ns=0.035168 timed_endpoints=13694 ...
   SIGNOFF PASS bsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on the same layout:

.. code-block:: text

   SCAN-FLUSH PASS bsc_top: 10 chains in 59 s
   RESET-X PASS (routed top netlist, scan outputs as data)
   FLOORPLAN CHECK PASSED
   flat-timing: PASS   slow: setup +0.040, hold +0.062   fast: setup +1.615, hold +0.035 (ns)
   clock-skew: FAIL    slow: clk registers 0.635 ns apart (limit 0.600)
                       SRAM clocks ahead of the register mean: beam_a 0.654, beam_b 0.848,
                       elem0 0.629, elem1 1.070, elem2 1.083, elem3 1.043 (window 0.850 to 1.150)
                       fast: 0.284 ns, passes

The clock skew misses by 35 ps, between the lane port registers on the
east edge (``lane_data[119]``, 0.319 ns early) and the handover
controller's epoch registers (``epoch_u_a[7]``, 0.317 ns late). Three SRAMs
sit behind one buffer of the SRAM branch, ``clkbuf_1_1_1_clk_srams``, whose
input net crosses the north element SRAM row and arrives 0.31 ns later than
the tree was balanced on; hold at their inputs still passes.

A trim of the tree by cell sizes alone (each tree cell one size up or down,
so that every net keeps its extracted wires) was tried on a copy of the
routed database: after five swaps in 4 minutes it had moved the two SRAMs
furthest out by about 0.06 ns of the 0.3 ns they lack, and it was stopped
and not kept. Closing this takes the tree itself: buffering the SRAM
branch's and the leaf nets' crossings of the north element SRAM row at a
gap with room, or balancing against global-routed clock wires.

A stricter copy of the kit's antenna deck (its diode and higher-metal
exemptions removed, as the kit's own deck passes a driver that only a
higher metal joins) was run once on the top's GDS of ``cb5f50c``
(KLayout, about an hour): it reports 62 markers, 12 each on Ant.b for
Metal3, Metal4, Metal5, TopMetal1 and TopMetal2 and 2 for Metal2. They were
not yet traced to nets, nor their ratios read; the sign-off run's antenna
and layout checks pass.

Tool behaviour met on the way
-----------------------------

- OpenROAD reads a Tcl script as it runs it: a stage script edited during
  a run stops the run on a garbled line.
- ``insert_buffer`` with the same base name for the buffer and the net
  gives both the same name and number.
- In the repair stage, the nets of the new hold buffers are routed by the
  detailed router without being counted among the nets whose wires are
  dropped ("0 nets to route again"); the finish stage's check that every
  net has a wire passes.
