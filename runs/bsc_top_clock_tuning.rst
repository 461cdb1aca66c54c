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

Clock gate copies by strip
--------------------------

Commit ``a901c86`` gives each clock gate of the top a copy of itself in
every further strip that holds some of its registers (engine strip, north
feeder strip, or the rest of the die), on the same enable and test enable,
at the register nearest the centre of that strip's registers; a gate with
none of its registers in its own strip moves to the strip of most of them.
Each gated net then lies in one strip, on that strip's branch of ``clk``.
The tile clock pins are now driven by a ``sg13g2_buf_8`` at the end of
their delay chains. The run began on a new machine with an empty build
folder, so both levels were built from their sources (``make
bsc_top-route THREADS=8``, then ``make bsc_top-finish THREADS=8``).

.. code-block:: text

   cts: 19 clock gates with registers beyond their strip, 18 copies, 4 gates moved
   cts: target 2.599 ns at the slow corner (2.879 ns at 12ce98e), 1922 delay cells
   clock tuning: 3587 registers of both levels from 2.248 to 3.057 ns, mean 2.509 ns
   clock tuning: 731 + 331 + 38 delay cells at register leaves, none limited; 27 at the SRAMs
   clock tuning: registers now from 2.461 to 3.057 ns, 0.596 ns apart
   eco: 1157 new or resized cells, 737 nets to route again
   eco: 0 DRC markers and 0 antenna violations after detailed routing

The repair stage's detailed route of its 1,157 cells ended clean, where
that of ``12ce98e`` (2,045 cells) had not converged. The project's clock
skew check, run on the flow's own extraction of that layout (not the
sign-off run's), passed: registers of both levels 2.547 to 2.914 ns at the
slow corner (0.367 ns apart), SRAMs 0.870 to 0.991 ns ahead of the mean,
0.260 ns apart at the fast corner. Its sign-off run
(``signoff run signoff/bsc_top.toml``) failed on three items:

.. code-block:: text

   FAIL  electrical  capacitance/func/slow_1p08V_125C: worst u_feeder0.rec_data[19]_reg/Q 326 fF (at most 300)
   FAIL  clocks      slew/func/typ_1p20V_25C: 383.94 ps (at most 150), u_core_regs.u_req_sync.q_reg/CLK;
                     9 of 2266 pins over
   ERROR lvs         inside/bsc_tile: nothing shows that this macro is clean
   figures: ... setup_slack_ns=0.05178 hold_slack_ns=0.017084 ...

The lvs error is of the run's order: the tile's own sign-off run was
started beside it and had not finished when the top's lvs looked for it
(the tile passed, SIGNOFF PASS). The load of 326 fF had been reported by
the repair stage, whose sizing took only slew. The slow clock pins sat on
one leaf of the branch for all the strips round the tiles: the tree
builder had put the leaf buffer north of tile 0, at (769, 907) um, with
two registers in the west strip (x about 115 um) and two in the channel
between the tiles (x about 955 um). On the routed wires that leaf's
registers were the latest of the top, at 3.154 ns, and every register
more than 0.5 ns ahead of them had needed a delay cell.

A clock branch for each strip
-----------------------------

Commit ``61840cf`` gives the registers and the clock gates a branch for
each strip of the floorplan: the engine strip, the north feeder strip, the
west and east strips beside the tiles, the south feeder strip and the
channels between the tiles. The root drives the tiles' branch, the SRAMs'
branch and a buffer for each strip, which drives that strip's branches of
registers and of clock gates, within the fanout limit of 8.

.. code-block:: text

   cts: 24 clock gates with registers beyond their strip, 23 copies, 4 gates moved
   cts: clk split into gates_east 1 gates_engine 20 gates_middle 2 gates_north 32 gates_south 4
        gates_west 21 registers_east 92 registers_engine 22 registers_middle 7 registers_north 76
        registers_south 8 registers_west 32 srams 6 tiles 4
   cts: target 2.546 ns at the slow corner, 1555 delay cells
   grt: hold after repair -0.107, -0.119, -0.112 ns in the three sessions (-0.19 to -0.51 before)
   clock tuning: 3587 registers of both levels from 1.996 to 2.907 ns, mean 2.542 ns
   clock tuning: 125 + 104 + 21 delay cells at register leaves, none limited; 29 at the SRAMs
   clock tuning: registers now from 2.358 to 2.907 ns, 0.549 ns apart
   clock tuning: SRAMs 0.988 to 1.056 ns ahead of the register mean
   eco: 362 new or resized cells, 204 nets to route again, 0 DRC markers

On the flow's extraction of the finished layout the clock skew check read
the registers 2.410 to 2.907 ns apart by 0.497 ns (passes), but two SRAMs
late: ``u_beam_a`` 0.794 ns and ``u_elem0`` 0.789 ns ahead of the mean,
where the tuning had put them at 1.047 and 1.002 ns. Both of their delay
chains (a ``dlygate4sd1_1`` and four ``buf_1``) had been legalized into
full rows, 14 to 52 um from cell to cell; each ``buf_1`` there took 0.13 to
0.17 ns, against 0.09 to 0.12 ns in the chain of ``u_beam_b``, whose cells
lay within 11 um of each other. The tuning times its new cells without
wires, so it cannot see this.

SRAM clock trim after the repair
--------------------------------

Commit ``6dcb370`` adds a stage after the repair (``make bsc_top-trim``):
it extracts the repaired layout in a session of its own, measures each
SRAM's lead over the register mean on those wires, takes out of a late
SRAM's chain (between its clock tap and its pin) the largest delay cell
that does not overshoot, adds delay cells to an early one, repairs setup
and hold again and routes the changed nets. The same stage sizes drivers
over a capacitance limit as well as over a slew limit. On the layout of
``61840cf``:

.. code-block:: text

   clock trim: 3587 registers of both levels from 2.358 to 2.907 ns, 0.549 ns apart, mean 2.564 ns
   clock trim: u_beam_a.u_mem/A_CLK   0.795 ns ahead, took out tune_u_beam_a_u_mem_A_CLK_delay9581 (0.207 ns)
   clock trim: u_beam_b.u_mem/A_CLK   1.001 ns ahead, kept
   clock trim: u_elem0.u_mem/A_CLK    0.784 ns ahead, took out tune_u_elem0_u_mem_A_CLK_delay9587 (0.241 ns)
   clock trim: u_elem1.u_mem/A_CLK    0.949 ns ahead, took out tune_u_elem1_u_mem_A_CLK_delay9599 (0.099 ns)
   clock trim: u_elem2.u_mem/A_CLK    0.941 ns ahead, took out u_elem2_u_mem_A_CLK_delay8818 (0.095 ns)
   clock trim: u_elem3.u_mem/A_CLK    0.852 ns ahead, took out tune_u_elem3_u_mem_A_CLK_delay9603 (0.154 ns)
   trim: 0 DRC markers and 0 antenna violations after detailed routing

On the flow's extraction the SRAMs then led the register mean by 1.009 to
1.073 ns, registers unchanged (0.497 ns apart at the slow corner, 0.232 ns
at the fast one).

Port hold in flat timing, and the signed-off layout
---------------------------------------------------

The layout of the flow of ``6dcb370`` (built in a second work tree whose
scripts differed only in the unit of one log line and in one count) passed
its sign-off run (``SIGNOFF PASS``, setup +0.159 ns, hold +0.025 ns) and
the clock skew check, but flat timing failed hold at the fast corner:

.. code-block:: text

   Startpoint: modem_qual_level[1] (input port clocked by clk)
   Endpoint: u_handover_ctrl.qual_level_q[1]_reg
      1.049    1.049   clock network delay (propagated)
      0.000    1.049 v input external delay
      ...
     -0.012   slack (VIOLATED)
   FAIL: whole design: hold slack -0.012 ns (3 endpoints, modem_qual_level[1], [6] and [2])

The SDC takes each corner's port reference from the register nearest the
mean clock arrival. Flat timing sees the registers of both levels, and its
reference lay 0.04 ns ahead of the sign-off run's, which sees the top's
own. Commit ``1e4d95b`` has both repair stages hold the core clock's input
ports 0.1 ns further (``flow/bsc_top/eco.tcl``). The repair then made 373
new or resized cells (362 before), and the trim took out the same five
cells.

The layout of ``1e4d95b`` (``make bsc_top-finish THREADS=8``, from the
repair stage; the stages before it are those of ``6dcb370``, built in the
main build folder with identical logs):

.. code-block:: text

   SIGNOFF PASS bsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: cell_area_um2=3.0691e+05 wire_length_um=1.8319e+06 power_mw=34.861
            setup_slack_ns=0.15932 hold_slack_ns=0.053777 ...
   ir drop/VSS 0.31317 % (at most 1.5), VDD 0.20325 %

The run was made with ``--record``, which wrote its figures into
``runs/signoff.csv``, so the record check had nothing to compare. A later
``make signoff THREADS=8`` at commit ``f189e62`` found both levels up to
date, ran both sign-off runs again and every check of the project's own:
``12 passed, 0 failed``, the top ``SIGNOFF PASS`` with 31 items passed, the
record check among them. The
project's own checks on that layout, with the sign-off run's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew, slow corner
     - passes: registers 2.410 to 2.907 ns (0.497 ns apart), tiles 2.410
       to 2.544 ns; SRAMs 1.009 to 1.073 ns ahead of the mean
   * - clock skew, fast corner
     - passes: 0.232 ns apart; SRAMs 0.455 to 0.547 ns ahead (reported)
   * - flat timing
     - passes: setup +0.159 ns (slow), hold +0.054 ns (fast)
   * - stall paths, slow corner
     - tile clock gates +2.74 ns, feeders +1.11 ns, element SRAM ``A_MEN``
       +2.13 ns, the top's own clock gates +0.39 ns
   * - epoch broadcast, slow corner
     - setup +3.87 ns, hold +1.45 ns
   * - scan flush, reset simulation (RTL and routed netlist), floorplan
       checks of both levels
     - pass
   * - the kit's antenna deck on the GDS of each level (``run_drc.py
       --antenna_only``, outside the sign-off run, which leaves antennas
       to ``check_antennas``)
     - no violation at either level (291 s for the top, 69 s for the tile)

Before and after, at the slow corner with each layout's sign-off
parasitics:

.. list-table::
   :header-rows: 1

   * - layout
     - register spread (ns)
     - SRAMs ahead of the mean (ns)
     - sign-off
   * - ``cb5f50c``
     - 0.635
     - 0.629 to 1.083
     - SIGNOFF PASS
   * - ``9bd8909``
     - 0.516
     - 0.747 to 1.079
     - SIGNOFF FAIL (one clock slew pin)
   * - ``1e4d95b``
     - 0.497
     - 1.009 to 1.073
     - SIGNOFF PASS

The stall path to the top's own clock gates has 0.39 ns of setup slack,
against 0.70 ns on the layout of ``cb5f50c``: the gate copies sit with
their registers, away from the enable logic.

Where this leaves the top
-------------------------

- The top built at ``1e4d95b`` is signed off, and every check of the
  project's own passes on it, the clock skew check at both corners among
  them.
- The register spread, 0.497 ns at the slow corner, leaves 0.10 ns to the
  limit. The tuning holds every register to within 0.5 ns of the latest
  (``u_feeder2.issued_reg``, 2.907 ns), which it cannot make earlier.
- The trim measures the SRAMs once. What it takes out or adds is routed
  again and not measured before the sign-off run; on this layout the
  SRAMs came out within 0.05 ns of the trim's prediction (``u_elem3``
  1.029 ns predicted, 1.073 ns measured).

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
- In incremental mode the global router drops the wires of a net as soon
  as a pin is connected to it or taken off it, so a count of the nets that
  still have wires to drop misses those; the flow counts every changed
  net.
