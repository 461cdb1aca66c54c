Top clock tuning after routing, and the tiles' pin rows
=======================================================

The top signed off at commit ``cb5f50c`` missed the project's clock skew
check at the slow corner: its registers were 0.635 ns apart against
0.6 ns, and three SRAM clocks were 0.63 to 0.85 ns ahead of the register
mean against 0.85 to 1.15 ns. The tree is balanced on placement estimates,
and nets that cross the north element SRAM row or run up a crowded channel
came out 0.15 to 0.45 ns later once routed. The global router's estimates
were no better: at global route the register mean read 3.059 ns, against
2.752 ns on the routed wires. This record follows the runs that moved the
last balancing step to the routed, extracted wires. Every run is
``make bsc_top-finish THREADS=8`` from the stage whose inputs changed.

Tuning on the extracted wires
-----------------------------

The repair stage after routing (``make bsc_top-eco``) now tunes the tree
before it repairs setup and hold (``flow/bsc_top/clock_tune.tcl``), on the
flow's extraction at the slow corner:

- the tile registers count as each tile's clock pin arrival plus the
  earliest and latest insertion of the tile's timing view, weighted by
  the tile's register count (353, written with the tile views);
- every register leaf more than 0.5 ns ahead of the latest register of
  either level gets delay cells ahead of its early registers, as far as
  the setup slack of the paths that they launch allows (less 0.05 ns), in
  up to three rounds, each timed in full;
- then every SRAM gets delay cells ahead of its clock pin until it is
  within 0.05 ns of 1.0 ns ahead of the register mean.

Delay is only added, so the tree stage now builds the SRAMs' offset
0.45 ns larger, for routing to use up.

Two behaviours of the tools showed on the way, on a copy of the routed
database of ``cb5f50c``:

- After ``insert_buffer``, the incremental timing update left stale
  arrivals: ``report_worst_slack`` read -3.86 ns at a scan input whose
  worst path ``report_checks`` gave as +6.0 ns. Timing is now brought up to
  date in full (``sta::delays_invalid``) before every measurement.
- The pin property ``slack_max`` is in the user's unit (ns), not seconds.

On that copy, a first form of the tuning also took out delay cells above
the latest leaves. It predicted the latest register (``epoch_u_a[7]``,
behind a clock-gate tree that crosses the north element SRAM row twice)
0.1 ns earlier; routed again by the repair stage, it came out at 3.153 ns
against 3.155 ns before, since the leaf's input net was routed again.
The early side came out as predicted: the earliest register rose from
2.521 to 2.556 ns. Taking cells out was dropped.

Routes stopped at tile 2's pin row
----------------------------------

The next two layouts (the tuning with the SRAM margin, and the same with
Metal5 blocked from the gcell edge below each tile) stopped in detailed
routing with 16 to 24 shorts, all on one net each (``host_elem_rdata[177]``,
then ``host_elem_rdata[185]``): Metal4 from 180.12 to 187.885 um inside
tile 2, against the tile's VSS strap and the Metal4 obstruction. The
markers grew through the four rounds of rerouting (4, 8, 12, 16, then 20
to 24). Both nets run along the feeder strip under tile 2 and feed one of
its south-edge pins. Their global routes took them onto Metal5 over the
tile in the gcell row next to the pin row (187.2 to 194.4 um), entered
from the channels, and their guides joined the pin's Metal2 column across
that row edge; the detailed router made the join inside the tile.

A check of the global-route guides (nets with a pin on a tile edge and a
Metal5 guide over that tile in the next row inward, above the pin) found
the failing net and one more in the layout that failed, and seven in the
next layout's global route, after the Metal4 obstruction over the tiles
had been made to reach the gcell edges too; that run was stopped before
detailed routing. The floorplan now blocks Metal5 for signals over the pin
row and the next row inward on every tile edge
(``flow/bsc_top/floorplan.tcl``), so that a Metal5 route over a tile lies
a whole blocked row from any pin. The layout after that routed in detail
with no marker in the first round, and the antenna loop ended clean.

First tuned layout
------------------

That layout (the flow of ``ab65e75`` with Metal5 blocked over two gcell
rows along each tile edge, as committed in ``9bd8909``, but without the
buffers at the SRAM clock pins) read, after the repair stage, with the
flow's extraction at the slow corner:

.. code-block:: text

   clock tuning: 3587 registers of both levels from 2.546 to 3.248 ns, mean 2.884 ns
   clock tuning: 219 + 53 + 6 delay cells at register leaves in three rounds, none limited
   clock tuning: 12 + 6 + 3 delay cells at the SRAMs in three rounds
   clock tuning: registers now from 2.748 to 3.248 ns, 0.500 ns apart, mean 2.900 ns
   clock tuning: SRAMs 0.976 to 1.018 ns ahead of the register mean
   finish: clk at 2175 registers, slow corner: earliest 2.707, latest 3.253, spread 0.547 ns
   SRAMs ahead of the mean, routed: beam_a 0.890, beam_b 0.923, elem0 0.855,
                                    elem1 0.932, elem2 0.838, elem3 0.638
   hold, fast corner: -0.038 ns at u_beam_a.u_mem/A_DIN[0]

The registers came out as tuned. The SRAMs did not: the tree builder had
left each SRAM clock pin directly on a net of the SRAM branch that runs
across the die to two other SRAMs. The delay cells split those nets, which
then had no extracted wires, so the tuning saw the SRAMs up to 0.38 ns
earlier than they were routed, and the hold repair after it did too: the
SRAM inputs' hold (0.3 to 0.4 ns at the fast corner) missed by 0.038 ns.
The tree stage then put a buffer beside each SRAM clock pin (commit
``9bd8909``), so that the tuning's delay goes on that short net and the
long nets keep their pins and wires.

Buffers at the SRAM clock pins
------------------------------

The layout of ``9bd8909``, after the repair stage (flow extraction, slow
corner): registers of both levels from 2.763 to 3.279 ns (0.516 ns apart),
SRAMs 0.914 to 1.020 ns ahead of the register mean but ``u_elem0`` at
0.688 ns, setup +0.16 ns and hold +0.03 ns. The tuning put 574 delay cells
at register leaves and 10 at the SRAMs. ``u_elem0``'s pin buffer stood
below the north element SRAM row, fed by the tree builder's net from the
engine strip (0.57 pF, 0.35 ns of slew), and its clock arrived 0.74 ns
after that buffer's input: 0.16 ns later than the tuning could mend by
adding delay.

.. image:: bsc_top_tuned.png

(``flow/common/picture.tcl`` on that layout's ``final.odb``.)

Its sign-off run (``signoff run signoff/bsc_top.toml``) failed on two
items:

.. code-block:: text

   FAIL  clocks  fail slew/func/typ_1p20V_25C: 198.79 ps (at most 150),
                 u_pointing_engine.snap_seg_a[3]_reg/CLK; 1 of 2266 pins over
   FAIL  record  cell_area_um2 3.2052e+05, power_mw 36.575, wire_length_um 1.9253e+06,
                 excepted_endpoints 2454: off the recorded figures of cb5f50c
   figures: ... setup_slack_ns=0.1786 hold_slack_ns=0.032811 ...
   SIGNOFF FAIL bsc_top (not signed off): 29 passed; failed: clocks, record

Every other item passed, drc and lvs included. The project's clock skew
check on the same layout, with the sign-off run's parasitics
(``make clock-skew``):

.. code-block:: text

   slow: clk 3587 registers: earliest 2.763, mean 2.918, latest 3.279, spread 0.516 ns (limit 0.600)
         tiles' registers 2.960 to 3.098 ns
         SRAMs ahead of the mean: beam_a 1.062, beam_b 1.050, elem0 0.747 (FAIL), elem1 1.079,
                                  elem2 1.022, elem3 0.972 (window 0.850 to 1.150)
   fast: clk spread 0.325 ns, passes

The tiles' registers came out about 0.15 ns later than the tuning counted
them (clock pin plus the view's insertion, 1.547 ns in the middle), so the
register mean was 0.06 ns later than tuned; the tiles' clock pins are
driven by ``sg13g2_buf_1`` at the ends of delay chains, with slow slew,
which the view's single insertion figure does not follow. This was read,
not yet mended. The slow pin is the
latest register of the layout: a leaf of the pointing engine's snapshot
gate in the engine strip drives it across the north element SRAM row, on
a tree that had crossed the row once already on its way up. The repair
stage had sized that leaf's driver up to ``sg13g2_buf_16`` and routed its
net again.

Hand-built SRAM branch
----------------------

Commit ``12ce98e`` builds the SRAM branch by hand: a buffer in the middle
channel for each row of SRAM clock pins, and one beside each pin. Its
layout, at the tuning in the repair stage: SRAMs 1.009 to 1.058 ns ahead of
the register mean as tuned. The registers started from 2.455 to 3.422 ns,
and the tuning put 1,852 delay cells at register leaves; one leaf of the
north feeder strip, 0.47 ns early, was held by the setup slack of the
paths it launches, and the registers stayed 0.675 ns apart. The repair
stage's detailed route of its 2,045 new or resized cells (904 nets) was
slow to converge: 2,758 markers at the third iteration, 460 at the
seventh, after about 20 minutes; the run was stopped there.

Gated trees across the north element SRAM row
---------------------------------------------

The latest registers of these layouts sit behind clock gates whose trees
cross the north element SRAM row twice: the tree builder clusters a gate's
registers across the row, so that a branch climbs over the row and a leaf
comes back under it. Commit ``f74f74d`` gave a gate's registers in each
strip a buffer beside the gate and a tree of their own (24 gated nets
split). The tree builder, asked to build a gate's own net with such
buffers among its loads, left one buffer's input unconnected on three
gates, and 138 registers had no clock (seen in the flow's clock arrival
count, 2,047 registers of ``clk`` against 2,175); that run was stopped in
detailed routing. With the gate's own net left to the buffers alone, every
register was clocked, but the tree stage's latest leaf came out 0.6 ns
later (target 3.497 ns against 2.879 ns) and balancing took 2,905 delay
cells against 2,103. That form was not routed, and commit ``e87c943``
takes the split back; the tree is that of ``12ce98e``.

Where this leaves the top
-------------------------

- The layout signed off is still the one built at ``cb5f50c``. The flow
  at ``e87c943`` differs from it (tuning after routing, hand-built SRAM
  branch, Metal5 over two gcell rows along each tile edge), and no layout
  of that flow was finished: its run was stopped in the repair stage's
  detailed route (460 markers at the seventh iteration), with the
  registers predicted 0.675 ns apart.
- The tuning after routing works where it adds delay on short nets: on
  the layout of ``9bd8909`` the registers came out 0.516 ns apart as
  tuned, and with the hand-built SRAM branch the SRAMs were tuned to 1.009
  to 1.058 ns ahead of the mean. What it cannot mend are late registers:
  the leaves of gated trees that cross the north element SRAM row twice,
  3.25 to 3.42 ns against a register mean of 2.80 to 2.88 ns. Every
  register more than 0.5 ns ahead of them then needs delay: 574 to 1,852
  delay cells, and one leaf was held by its launch slack.
- Next: keep a gate's tree on one side of the row without handing the
  tree builder buffers as loads, for instance by placing each clock gate
  in the strip of most of its registers and moving the few others' leaves,
  or by building the crossing part of those trees by hand, as the SRAM
  branch now is.

Tool behaviour met on the way
-----------------------------

- After ``insert_buffer``, OpenSTA's incremental update left stale
  arrivals and a false worst slack (-3.86 ns); ``sta::delays_invalid``
  brings it up to date.
- ``get_property PIN slew_max`` and ``slack_max`` answer in the user's
  time unit (ns).
- With a buffer among the loads of a net that it is asked to build, the
  tree builder can leave that buffer's input unconnected, without an error.
- The global router joined a pin in the gcell row that straddles a tile
  edge to a Metal5 route in the next row over the tile, through tracks the
  tile's obstructions block; the detailed router cannot make that join
  legally and grows its markers round after round.
