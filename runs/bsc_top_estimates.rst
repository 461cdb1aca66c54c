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
