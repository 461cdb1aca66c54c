Clean sign-off run of commit 8412107
====================================

``make signoff THREADS=8`` was run on a fresh clone of commit ``8412107``
(the north SRAM rows apart), with ``build/`` a link to a new, empty folder
under ``/var/cache``. It started at 04:45 UTC and ended at 05:34 UTC (49 minutes),
and passed:

.. code-block:: text

   SIGNOFF PASS bsc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bsc_top: 31 passed; not applicable: frozen, rebuilt, faults
   14 passed, 0 failed

Both sign-off runs compared their figures with ``runs/signoff.csv``, which
the run of that layout in the run record "Top global-route sessions and the
north SRAM row" had recorded, and passed the outline goals.

Every database of the top, from synthesis to ``final.odb``, and the final
netlist are byte-identical to that earlier build, and KLayout's layout
compare finds the two GDS files identical in geometry. The tile's databases
are those of ``d9adf6a``. The three global-route sessions gave the same
slack as before (+0.009, +0.018 and +0.005 ns after repair), and session 2
was taken.

.. list-table:: Stage times, 8 threads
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
     - 11
     - 23
   * - clock tree
     - 9
     - 47
   * - global route
     - 10
     - 160 (three sessions: 64, 49, 47)
   * - detailed route
     - 203
     - 1,151
   * - repair after routing, with its extraction
     - 
     - 126
   * - clock trim, with its extraction
     - 
     - 98
   * - finish and GDS
     - 6
     - 15
   * - level build in all (``make LEVEL-finish``)
     - 251
     - 1,638
   * - sign-off run
     - 99
     - 681
   * - hand-off views and their read-back
     - 37
     - 94

The project's own checks took 125 s in all: scan flush 9 s (tile) and 54 s
(top), reset check 1 s on the RTL and 5 s on the routed netlist, flat timing
27 s, clock skew 25 s and the floorplan checks 5 s.

The figures of the sign-off runs and of the project's own checks are those
of the README's table and of the run records "Top global-route sessions
and the north SRAM row" (section "Routed and signed off") and "Flat timing
across the hierarchy". The hand-off views of both levels were built and read
back as the last steps:

.. code-block:: text

   mode   corner                setup   sign-off      diff        hold   sign-off      diff
   func   slow_1p08V_125C    0.066530   0.066530 +0.000000    0.089164   0.089164 +0.000000
   func   typ_1p20V_25C      1.356402   1.356403 -0.000001    0.058437   0.058437 +0.000000
   func   fast_1p32V_m40C    1.743264   1.743264 +0.000000    0.046637   0.046637 +0.000000
   shift  slow_1p08V_125C    6.329065   6.332924 -0.003859    0.089129   0.089129 +0.000000
   shift  typ_1p20V_25C      7.749195   7.749195 +0.000000    0.058396   0.058396 +0.000000
   shift  fast_1p32V_m40C    8.549792   8.547874 +0.001918    0.046662   0.046662 +0.000000
   (ns; a difference up to 0.01 ns passes, since the tile models differ)
   timing model at the ports: PASS, in build/handoff/bsc_top_ports.txt
   result: PASS

The lines are the top's read-back summary. The tile's read back within
0.000001 ns at every mode and corner. The top's shift mode differs by up to
3.9 ps because the tile's hand-off models are written on each corner's own
SPEF, whereas the top's flow and sign-off run read tile views written on
the nominal SPEF at every corner.

Found afterwards
----------------

CI on a clean checkout of ``27f0f25`` (the same flow) failed its stage check
on the placed top (``make check-stage``), 12 passed and 1 failed:

.. code-block:: text

   check fail: macro u_beam_b.u_mem lies outside the core
   check fail: macro u_elem1.u_mem lies outside the core

The floorplan had rounded the east SRAMs' origin to the nearest site, which
left them 0.16 um past the core's east edge. The sign-off run does not judge
the core boundary, and ``make signoff`` does not run the stage check. The
floorplan now rounds that origin down (run record "Top global-route
sessions and the north SRAM row", section "Blocks inside the core"), and
the layout of this run was not released.
