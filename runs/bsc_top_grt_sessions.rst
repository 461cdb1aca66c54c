Top global-route sessions and the north SRAM row
================================================

The top routes globally in three sessions. Each reads the database that the
session before it repaired, routes every net afresh, repairs once and
records its slack, and the best session goes on to detailed routing. On the
layout of commit ``1e4d95b`` (and on the clean rebuild of ``0cbc577``, which
gave the same databases) the sessions ended as follows:

.. code-block:: text

   pick_session: session 1 setup -0.299 ns, hold -0.107 ns
   pick_session: session 2 setup 0.004 ns, hold -0.119 ns
   pick_session: session 3 setup 0.006 ns, hold -0.112 ns
   pick_session: session 3 taken, setup 0.006 ns, hold -0.112 ns

Before their repair the three sessions gave -3.88, -1.43 and -1.61 ns. The
first session is the worst, and it is the one that starts from the clock
tree stage's netlist.

Cause
-----

The first session was routed again in a session of its own from
``build/bsc_top/cts.odb``, with the flow's layer adjustments and tile pin
diodes. It gave the same slack (-3.88 ns, TNS -265.5 ns), so the sessions
repeat exactly. Its worst path runs inside the pointing engine:

.. code-block:: text

   Startpoint: u_pointing_engine.phase[2]_reg
   Endpoint: u_pointing_engine.u_multiplier.a_q[1]_reg
        4    0.208    0.585    4.595 v _07331_/Y (sg13g2_nor2_2)
        2    0.167    0.412    5.008 v detour4125/X (sg13g2_buf_8)
        1    0.729    4.928   10.768 v _07477_/Y (sg13g2_nand2_1)
        1    0.039    1.672   12.440 v detour4088/X (sg13g2_buf_8)
                             -3.885   slack (VIOLATED)

The path crosses the north element SRAM row twice, through two of the
row-crossing buffers that placement puts at the gaps of the row. The net
from ``_07477_`` to ``detour4088`` spans 325 um, but its global route runs
east above tile 1, west along tile 0's north rows to the west strip, up
through the west end of the row and back east on Metal5 over ``u_elem0``
to the buffer at the channel between the two SRAMs. That is about 1.7 mm
and 0.73 pF, driven by a ``nand2_1`` that was sized for 0.3 mm. Of the 239
nets buffered at the gaps, six were routed so (0.8 to 1.7 mm where
placement counted 0.3 to 0.5 mm). Three were assigned to the channel
between the SRAMs and three to the east end. No net through the west end
was.

The global router's congestion map of that session shows why. Over the
row, the channel between the SRAMs is at 77 to 97% of its capacity and the
east end at 80 to 90%. The west end is at 80 to 93% only in its inner
80 um. Its outer 70 um (x = 10 to 80 um) stays at 27 to 57%, because every
buffer placed there sits at the east edge of the west end, beside the SRAM.
The global router reports no overflow, so it meets its capacity by sending
the last few nets the long way, and which nets those are depends on the
netlist that each session starts from.

The cones of the 285 nets that cross the row at the clock tree stage were
traced back to their start registers and forward to their end registers:

.. list-table::
   :header-rows: 1

   * - start registers
     - end registers
     - nets
   * - ``u_core_regs``
     - ``u_pointing_engine`` (attitude, staging, beam SRAM host writes)
     - 60
   * - ``u_pointing_engine``
     - ``u_pointing_engine`` (operand multiplexers of the multiplier, beam SRAM addresses)
     - 50
   * - ``u_core_regs`` and ``u_pointing_engine``
     - ``u_core_regs`` (host read data)
     - 30
   * - ``u_handover_ctrl``
     - ``u_handover_ctrl`` and ``u_pointing_engine``
     - 16
   * - others
     - 
     - 129

Of the 1,242 named cells of ``u_pointing_engine`` outside its multiplier,
243 were placed south of the row and 40 in its gaps.

Attempts
--------

Each attempt was run up to global route in a separate build folder. The
first two ran on 4 threads (``make bsc_top-grt THREADS=4``), the others on
8, as the baseline.

The first held every named cell of ``u_pointing_engine``, ``u_beam_a`` and
``u_beam_b`` in the engine strip with an inclusive placement region (864
cells). Placement then buffered 695 crossing nets instead of 239 (326, 59
and 310 in the west, middle and east), since every input of the engine from
the west pocket now crossed the row, and its slack fell from +0.06 to
-2.88 ns. The clock tree stage stopped in detailed placement (DPL-0036),
with cells that the region held out of their rows. It was not taken
further.

The second kept the units free and changed the crossing buffers. It gave
the channel and the east end 0.8 buffered nets a micron of their width
instead of 1.2, which moved 24 nets to the west end (168, 39 and 32), and
spread each gap's buffers evenly over its width in the order of their
nets' own crossing points. In its first session a host read path ended at
-1.81 ns after repair: ``_10563_``, an ``a21oi_2`` south of the row behind
``detour4218``, drives 0.44 pF to the next gate of the read multiplexer in
the west pocket.

The third and fourth left the buffers as they are and moved gates across
the row after global placement, before the crossing nets are buffered. The
third moved each gate to the side on which most of the other pins of its
nets lie (23 gates moved, 233 nets buffered). The fourth moved only a gate
whose paths all begin and end at registers, ports or blocks on the far side
(8 gates north and 16 south, 256 nets buffered). Few gates qualified,
because the operand multiplexers and the host read multiplexer join
registers of both sides. Their worst paths after the first session's
repair were ``u_handover_ctrl.frame[0]_reg`` to a copy of the search
clock gate (-0.417 ns) and ``u_pointing_engine.phase[0]_reg`` into the
multiplier (-1.755 ns).

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - session 1
     - session 2
     - session 3
   * - baseline (``1e4d95b``, ``0cbc577``)
     - +0.06
     - -3.88 / -0.299
     - -1.43 / +0.004
     - -1.61 / +0.006
   * - region for the engine
     - -2.88
     - stopped at the clock tree
     -
     -
   * - gap shares 1.2, 0.8, 0.8, buffers spread
     - +0.05
     - -1.89 / -1.805
     - -1.62 / -1.366
     - -4.24 / +0.021
   * - gates to their neighbours' side
     - +0.07
     - -2.87 / -0.417
     - -2.62 / -0.033
     - -0.85 / -0.020
   * - gates to their paths' side
     - +0.02
     - -5.39 / -1.755
     - -1.08 / -0.025
     - -1.70 / +0.007
   * - north rows 130 um apart (kept)
     - +0.10
     - -1.21 / +0.009
     - -0.34 / +0.018
     - -0.20 / +0.005

(setup slack in ns at the slow corner, before and after each session's
repair, on global-route parasitics; placement on placement estimates; no
overflow in any session.) The first four left the floorplan as it is, and
none of them closed every session after its repair.

The fifth widened the channel itself. The two north rows of SRAMs (the
north element SRAMs and the beam SRAMs over them) moved apart until
``u_elem1`` and ``u_beam_b`` met the core's east edge: ``u_elem0`` now
starts at 120.00 um and ``u_elem1`` at 1034.88 um. Placement snaps each
block to the 0.48 um site grid, so ``u_elem1`` and ``u_beam_b`` end
0.16 um past the core's east edge, 9.9 um inside the die. The channel
between the north element SRAMs grows from 50 to 130.4 um, the west end of
the row narrows from 150 to 110 um, and the east end closes. The die, the tiles,
the south SRAM row and the 50 um gap where the clock enters are unchanged.
Placement then buffers 242 nets at the two gaps (86 in the west, 156 in the
channel). Every session closed after its repair, and hold after repair was
+0.021, +0.039 and -0.120 ns against -0.107, -0.119 and -0.112 ns. The
floorplan check now counts an SRAM as over its tile when the two share more
than half the narrower one's width (it failed on a database with
``u_elem0`` moved 700 um east). The floorplan change is the one kept, with
the rounding that the section "Blocks inside the core" describes.

Detailed routing of that layout left one antenna violation after the
flow's four rounds (134, 18, 7, 2 and 1 violations at the start of each
round), on ``net2811`` into ``u_core_regs.ack_rdata[31]_reg`` (Metal2 ratio
296 against 200). The top now allows six rounds, and the fifth round's
route ended with no violation and no DRC marker.

Routed and signed off
---------------------

.. image:: bsc_top_rows_apart.png

The layout with the north rows apart was built to GDS in that build folder
(``make bsc_top-finish THREADS=8``, with the six routing rounds) and signed
off with ``--record``. The stages took 28 s (placement), 73 s (clock tree),
174 s (three global-route sessions), 1,285 s (detailed route), 203 s
(repair), 108 s (clock trim) and 17 s (finish and GDS). The repair stage
sized one driver and added hold buffers (235 new or resized cells), and the
trim took three delay cells out of the SRAM clocks. Both sign-off runs
passed, and every check of the project's own passed on that build:

.. code-block:: text

   SIGNOFF PASS bsc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - north rows 50 um apart (``0cbc577``)
     - 130 um apart
   * - setup slack, slow (ns)
     - +0.159
     - +0.067 (``u_core_regs.read_select[7]_reg`` to ``ack_rdata[3]_reg``)
   * - hold slack, fast (ns)
     - +0.054
     - +0.047
   * - cell area (um2)
     - 306,906
     - 306,674
   * - wire length (um)
     - 1,831,930
     - 1,781,210
   * - power (mW)
     - 34.86
     - 34.25
   * - static IR drop
     - 0.31%
     - 0.24%
   * - register spread, slow (limit 0.6 ns)
     - 0.497 ns
     - 0.502 ns
   * - SRAMs ahead of the register mean, slow (0.85 to 1.15 ns)
     - 1.009 to 1.073 ns
     - 0.967 to 1.054 ns
   * - stall to the top's own clock gates, slow
     - +0.393 ns
     - +0.692 ns
   * - flat timing, whole design
     - +0.159 / +0.054 ns
     - +0.067 / +0.047 ns

The new layout closes in every global-route session and leaves more room on
the stall paths, but its worst path, the host read multiplexer into
``ack_rdata``, has 0.09 ns less setup slack than the old layout's worst.
The recorded figures in ``runs/signoff.csv`` are those of this run.

Blocks inside the core
----------------------

.. image:: bsc_top_release.png

On a clean checkout of ``27f0f25``, CI's stage check (``make check-stage``)
failed on the placed top:

.. code-block:: text

   check fail: macro u_beam_b.u_mem lies outside the core
   check fail: macro u_elem1.u_mem lies outside the core

The floorplan had rounded the east SRAMs' origin to the nearest site, which
put them 0.16 um past the core's east edge. From commit ``90d38ba`` it
rounds that origin down: ``u_elem0`` and ``u_beam_a`` start at 120.48 um,
``u_elem1`` and ``u_beam_b`` at 1034.40 um and end 0.32 um inside the
core, and the channel is 129.44 um. The layout was built again to GDS in
the same build folder (``make bsc_top-finish THREADS=8``) and signed off
with ``--record``:

.. code-block:: text

   pick_session: session 1 setup -0.014 ns, hold -0.083 ns
   pick_session: session 2 setup 0.000 ns, hold -0.040 ns
   pick_session: session 3 setup 0.002 ns, hold -0.111 ns
   pick_session: session 3 taken, setup 0.002 ns, hold -0.111 ns
   SIGNOFF PASS bsc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Before repair the sessions gave -1.24, -0.49 and -0.19 ns. The sessions
now end within 0.014 ns of zero after their repair, against a range of
-0.299 to +0.006 ns with the 50 um channel, but the first one misses by
0.014 ns on global-route parasitics, so this layout does not meet the bar
of every session closing that the channel of 130.4 um met. It is the one
released. Detailed routing needed three rounds (141, 19 and 2 antenna violations at
their start, none after the third). Every check of the project's own passed on that build.

.. list-table::
   :header-rows: 1

   * - figure
     - channel 50 um (``0cbc577``)
     - 130.4 um (``8412107``)
     - 129.4 um (``90d38ba``)
   * - setup slack, slow (ns)
     - +0.159
     - +0.067
     - +0.071 (``u_pointing_engine.running_reg`` to ``beam_b_addr[0]_reg``)
   * - hold slack (ns)
     - +0.054 (fast)
     - +0.047 (fast)
     - +0.033 (slow, ``u_beam_a.u_mem`` input), +0.051 (fast)
   * - cell area (um2)
     - 306,906
     - 306,674
     - 311,816
   * - wire length (um)
     - 1,831,930
     - 1,781,210
     - 1,776,841
   * - power (mW)
     - 34.86
     - 34.25
     - 35.82
   * - static IR drop (VSS)
     - 0.31%
     - 0.24%
     - 0.30%
   * - register spread, slow (limit 0.6 ns)
     - 0.497 ns
     - 0.502 ns
     - 0.508 ns
   * - SRAMs ahead of the register mean, slow
     - 1.009 to 1.073 ns
     - 0.967 to 1.054 ns
     - 0.942 to 1.053 ns
   * - stall to the top's own clock gates, slow
     - +0.393 ns
     - +0.692 ns
     - +0.556 ns

Not done
--------

A strip of its own for the host read multiplexer, registers at the row and
layer assignment of the crossing nets were not tried. The spread and the reduced share were judged
together, so their separate effects are not known. Of the attempts, only the fifth was
routed in detail. The baseline's first session (-0.299 ns, within the flow's
floor of -0.5 ns for detailed routing) was not routed in detail either, so
whether the repair after routing would close it is not known.
