Top wire estimates and the north SRAM row
=========================================

The top routed at commit ``4a4f4d9`` lost 1.7 ns of setup between global
routing (-0.34 ns) and its sign-off run (-2.04 ns), and its clock tree came
out 1.27 ns apart where the tree builder had it 0.47 ns apart. Three causes
were found on that build; each is fixed in the flow as described below.

Wire parasitics
---------------

The flow estimated wires with the platform's values, and global routing
saw the nets heavier than 30 fF about a quarter lighter than the
extraction gave them (ratio of extracted to estimated wire capacitance
1.26 to 1.32 for those nets, over the 15,480 nets of the routed top). A
least-squares fit of the extracted SPEF against the routed length on each
layer and the via count, over the 4,997 nets longer than 50 um, gives:

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance, fit (fF/um)
     - capacitance, platform (fF/um)
     - resistance, fit (ohm/um)
     - resistance, platform (ohm/um)
   * - Metal2
     - 0.146
     - 0.169
     - 0.436
     - 2.54
   * - Metal3
     - 0.193
     - 0.183
     - 0.445
     - 1.54
   * - Metal4
     - 0.179
     - 0.166
     - 0.434
     - 0.63
   * - Metal5
     - 0.195
     - 0.086
     - 0.441
     - 0.68
   * - via
     -
     -
     - 20.1 a cut
     - 2.0 a cut

The fit's capacitance is within 11% of the extraction for half of the nets
and within 25% for nine in ten. Of the 1,706 mm of wire in those nets,
613 mm run on Metal5, where the platform's value is less than half the
extracted one. The sign-off run's SPEFs scale capacitance by 1.12 at the
slow corner and 0.88 at the fast one (their ``*C_UNIT``), with resistance
unscaled. The top now estimates with the fitted values
(``flow/bsc_top/rc.tcl``), scaled the same way at each corner, and the
flow's own extraction writes a copy of the SPEF for each corner with the
same scale. Read on the routed database of ``4a4f4d9``, those copies gave
exactly the sign-off run's slack (-2.04 ns setup, -0.47 ns hold).

The pointing engine across the SRAM row
---------------------------------------

Over an SRAM the top has no vertical routing layer (the SRAM blocks
Metal1 to Metal4 and Metal5 runs across), so a net between the engine strip
and the north feeder strip goes through the channel between the two
element SRAMs or round an end of the row. Placement and the tree builder
count the short way across. With the engine strip 100 um high the placer
put about half of the pointing engine south of the row:

.. list-table::
   :header-rows: 1

   * - engine strip
     - engine cell area north of the row (um2)
     - south of the row (um2)
     - nets across the row with a detour over 200 um
     - estimated detour, all nets (um)
   * - 100 um
     - 27,715
     - 31,237
     - 169
     - 76,540
   * - 200 um
     - 47,105
     - 10,643
     - 186
     - 90,110
   * - 200 um, a buffer at the gap for each such net
     - 
     - 
     - 0
     - 1,002

The detour is estimated for each net as twice the distance from its pins'
span to the nearest gap (west strip, channel, east strip). The strip is
now 200 um high, which makes the die 1829.28 x 1477.98 um, and placement
puts a buf_8 at the gap for each net whose loads lie across the row from
its driver with a detour over 100 um, so that both halves are estimated as
they will be routed. Timing repair on placement estimates keeps those
buffers (``-skip_buffer_removal``). With every such net sent through the
channel between the SRAMs (153 of 242), the incremental global route after
repair spent over 20 minutes in one thread resolving overflow there
(``mazeRouteMSMD`` under ``GlobalRouter::endIncremental``) and was stopped;
each gap now takes at most 1.2 nets a micron of its width, and the rest go
to the next gap (144 west, 59 in the channel, 36 east).

The routed top
--------------

Run of the flow at commit ``7c19780`` (``make bsc_top-route THREADS=8``).
The stages up to global routing ran before that commit was made, and the
digests of their inputs match the committed files.

.. image:: bsc_top_route_estimates.png

The clock tree stage balanced the register leaves to 2.812 to 2.987 ns on
placement estimates (2,087 delay cells). Global routing converged with no
overflow in each of its three sessions:

.. code-block:: text

   grt: session 1 of 3, before repair   worst slack max -8.40   worst slack min -1.49
   grt: session 2 of 3, before repair   worst slack max -1.13   worst slack min -0.89
   grt: after repair                    worst slack max -0.34   tns max -1.84   worst slack min -0.50
   grt: clk at 2175 registers, slow corner: earliest 2.696, mean 2.963, latest 3.883, spread 1.187 ns

Detailed routing reached one marker in 20 iterations, and after the
antenna repair (140 violations in an earlier run with 64 iterations, 6 in
this one) and two rounds of routing the marker's net again, it stopped with
three shorts and one antenna violation:

.. code-block:: text

   violation type: Short
     srcs: net:VSS net:host_elem_rdata\[102\]
     bbox = (1175.7400, 891.7600) - (1175.9400, 893.7600) on Layer Metal5
   route: 3 DRC markers and 1 antenna violations after detailed routing

The net joins a gate in the channel between tiles 0 and 1 (``_10017_`` at
y = 890 um) to tile 1's pin ``rec_data[38]`` on the tile's north edge
(y = 894.7 to 895.4 um). Its global route runs over tile 1, where the top
has Metal5 alone, and the top's VSS strap over the tile (891.76 to
893.76 um) lies between the route and the pin. Routing the net again, with
the marker's spot obstructed for the global router, moved the crossing
along the strap but did not take the net off the tile. The antenna
violation is on ``host_elem_rdata[10]`` (``_09985_/A2``).

The unfinished database, extracted by the flow with the sign-off run's
corner scaling (no sign-off run was made):

.. list-table::
   :header-rows: 1

   * - figure
     - layout of ``4a4f4d9`` (sign-off run)
     - current flow (flow extraction)
   * - setup slack, slow (ns)
     - -2.04
     - -0.09
   * - hold slack, slow (ns)
     - -0.47
     - -0.47 (TNS -18.2), no repair after routing
   * - register clock spread of the top, slow / fast (ns)
     - 1.27 / 0.67 across both levels
     - 1.147 / 0.543, the top's own registers
   * - worst slew, slow (ns, limit 2.51)
     - 4.64
     - 3.91 at ``_09936_/A2``
   * - layout deck, M4.b
     - 553 misses
     - not run

Setup is now close to met. What remains is the clock tree, balanced on
placement estimates and 1.15 ns apart once routed (the leaves of the free
registers in the north feeder strip and the engine strip, whose branch
trunks run up the central channel, come out latest), the hold misses that
follow from it, a few slew and capacitance misses, and the three shorts.

Repair after routing
--------------------

A repair stage after detailed routing (``flow/common/eco.tcl``) was run
once on the routed database of ``4a4f4d9``, in a build folder of its own,
with a trim of the clock's leaves to the 98th percentile of their extracted
arrivals, ``repair_design`` and ``repair_timing``: 1,683 cells were added or
resized and 1,023 nets routed again (detailed routing from 12,613 markers
to none in 26 iterations, 39 antenna violations repaired), in 4,639 s on 6
threads. Extracted again, it came out worse: setup -2.35 ns (from -2.04),
hold -0.22 ns (from -0.47), and SRAM ``A_DIN`` pins up to 2.58 ns of slew.
The nets that the repair made or split had no extracted wires, so it sized
and buffered them as if they were short. The stage now sizes for setup and
adds hold buffers only, which keep every other net as extracted; it runs for
a level that has an ``eco.tcl``, and the top has none yet, for want of time
to run it on the new layout.

Tool behaviour met on the way
-----------------------------

- A second ``global_route`` in one OpenROAD session left the parasitics
  estimate without routes to most pins (``EST-0026 Missing route to pin``,
  the message limit of 1,000 reached on the top's clock tree database), so
  that the slack reported after it was meaningless. The top's global route
  now runs in three sessions (``bsc_top_GRT_SESSIONS``), each of which routes
  every net afresh: two that repair once each, and a last one that routes
  and reports.
- Hold repair on global routes reroutes the changed nets after every
  buffer, in one thread, and stalled for over ten minutes on a few
  endpoints (``RepairHold::makeHoldDelay`` under ``updateDirtyRoutes``).
  Repaired on placement estimates instead, the legalization in the
  incremental route after it crashed (``SIGSEGV`` in
  ``GlobalRouter::addDirtyNet``). The top leaves hold to the clock tree
  stage and to the repair after routing, and its global route accepts
  hold down to -1.0 ns.
- ``insert_buffer`` stops with ``EST-0104 inconsistent parasitics state``
  once an incremental global route has run in the session. A trim of the
  clock's leaves on global routes was tried in several forms and dropped:
  its steps gave no reliable improvement within the session's time.
- Extraction rewrites the routed wires, and a detailed route of the same
  database afterwards stops with ``DRT-1010 Unsupported non-orthogonal
  wire`` on 68 nets. The repair stage after routing therefore reads SPEFs
  that a session of its own extracted.
