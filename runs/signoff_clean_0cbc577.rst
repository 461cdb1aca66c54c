Clean sign-off run of commit 0cbc577
====================================

``make signoff THREADS=8`` was run on a fresh clone of commit ``0cbc577``,
with ``build/`` a link to a new, empty folder under ``/var/cache``. It built
the tile and the top from their sources, ran both sign-off runs and every
check of the project's own. It started at 02:23 UTC and ended at 03:16 UTC
(53 minutes), and passed:

.. code-block:: text

   SIGNOFF PASS bsc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bsc_top: 31 passed; not applicable: frozen, rebuilt, faults
   12 passed, 0 failed

Both sign-off runs compared their figures with ``runs/signoff.csv`` (record
19 of 19) and passed the outline goals at RTL freeze (tile die area
166,054 um2 against at most 166,100, top 2,703,639 um2 against at most
2,704,000).

Reproduction
------------

The clean build gave the same databases as the builds that were signed off
before (the tile of ``d9adf6a``, the top of ``1e4d95b``). Every stage's
database of the top, from synthesis to ``final.odb``, and the final
netlists of both levels are byte-identical. The SPEF files differ only in
their ``*DATE`` line, and KLayout's layout compare finds both GDS files
identical in geometry (their headers carry the date). The three global-route
sessions of the top gave the same slack as before (-0.299, +0.004 and
+0.006 ns), and session 3 was taken again.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - tile (s)
     - top (s)
   * - synthesis
     - 6
     - 4
   * - floorplan
     - 1
     - 2
   * - placement
     - 12
     - 24
   * - clock tree
     - 10
     - 51
   * - global route
     - 11
     - 242 (three sessions: 104, 67, 71)
   * - detailed route
     - 193
     - 1,246
   * - repair after routing, with its extraction
     - 
     - 215
   * - clock trim, with its extraction
     - 
     - 121
   * - finish and GDS
     - 6
     - 17
   * - level build in all (``make LEVEL-finish``)
     - 244
     - 1,935
   * - sign-off run
     - 96
     - 755 (drc 753 of it)

The project's own checks took 133 s in all: scan flush 11 s (tile) and
58 s (top), reset check 1 s on the RTL and 6 s on the routed netlist, flat
timing 28 s, clock skew 24 s and the floorplan checks 5 s. The top's build
includes writing the tile's abstract and timing views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, recorded
     - tile, clean run
     - top, recorded
     - top, clean run
   * - setup slack (ns, slow)
     - 0.749733
     - 0.749733
     - 0.159321
     - 0.159321
   * - hold slack (ns, fast)
     - 0.067321
     - 0.067321
     - 0.053777
     - 0.053777
   * - cell area (um2)
     - 103,787
     - 103,787
     - 306,906
     - 306,906
   * - wire length (um)
     - 234,812
     - 234,812
     - 1,831,930
     - 1,831,930
   * - power (mW)
     - 4.358
     - 4.358
     - 34.861
     - 34.861
   * - synthesized cells
     - 8,414
     - 8,414
     - 8,050
     - 8,050
   * - die area (um2)
     - 166,054
     - 166,054
     - 2,703,639
     - 2,703,639
   * - timed endpoints
     - 1,505
     - 1,505
     - 13,734
     - 13,734

The project's own checks on the clean build, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - register spread, both levels (limit 0.6 ns)
     - 0.497 ns (2.410 to 2.907 ns); 0.232 ns at the fast corner
   * - SRAM clock offsets (window 0.85 to 1.15 ns)
     - 1.009 to 1.073 ns ahead of the register mean
   * - stall to the top's own clock gates
     - +0.393 ns setup
   * - stall to the tiles' clock gates, feeders, element SRAM ``A_MEN``
     - +2.738, +1.105 and +2.131 ns setup
   * - epoch broadcast
     - +3.869 ns setup, +1.452 ns hold
   * - flat timing, whole design
     - setup +0.159 ns (slow), hold +0.054 ns (fast)

Not covered
-----------

The run began with an empty build folder but ran on the machine's installed
tools and kit, as every build does. The hand-off views were not part of
``make signoff`` at this commit and were not built.
