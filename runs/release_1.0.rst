Release 1.0 sign-off run
========================

Release 1.0 is commit ``09467cc``, tagged ``v1.0``. ``make signoff
THREADS=8`` was run on a fresh clone of that commit, with ``build/`` a link
to a new, empty folder under ``/var/cache``. It started at 06:35 UTC and
ended at 07:23 UTC (48 minutes), and passed:

.. code-block:: text

   SIGNOFF PASS bsc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bsc_top: 31 passed; not applicable: frozen, rebuilt, faults
   14 passed, 0 failed

Both sign-off runs compared their figures with ``runs/signoff.csv`` (record
19 of 19) and passed the outline goals. Every database of the top, from
synthesis to ``final.odb``, is byte-identical to the build of the run record
"Top global-route sessions and the north SRAM row" (section "Blocks inside
the core"), whose sign-off recorded those figures, and KLayout's layout
compare finds the two GDS files identical in geometry. The sign-off
figures, flat timing and clock skew summaries are the same, so the README's
table holds for the release as it stands. The three global-route sessions
ended at -0.014, +0.000 and +0.002 ns after repair, and session 3 was taken.

.. list-table:: Stage times, 8 threads (a CI run shared the machine for the first 11 minutes)
   :header-rows: 1

   * - step
     - tile (s)
     - top (s)
   * - synthesis, floorplan, placement
     - 28
     - 32
   * - clock tree
     - 11
     - 59
   * - global route
     - 11
     - 200 (three sessions: 94, 57, 50)
   * - detailed route
     - 248
     - 852
   * - repair after routing, clock trim
     -
     - 357
   * - finish and GDS
     - 11
     - 15
   * - level build in all
     - 317
     - 1,537
   * - sign-off run
     - 158
     - 631
   * - hand-off views and their read-back
     - 31
     - 81

The top's hand-off read-back, the last step:

.. code-block:: text

   mode   corner                setup   sign-off      diff        hold   sign-off      diff
   func   slow_1p08V_125C    0.071044   0.071044 +0.000000    0.032698   0.032698 +0.000000
   func   typ_1p20V_25C      1.169554   1.169554 +0.000000    0.069714   0.069714 +0.000000
   func   fast_1p32V_m40C    1.608542   1.608542 +0.000000    0.051312   0.051312 +0.000000
   shift  slow_1p08V_125C    6.316912   6.324044 -0.007132    0.032663   0.032663 +0.000000
   shift  typ_1p20V_25C      7.706877   7.706877 +0.000000    0.069672   0.069672 +0.000000
   shift  fast_1p32V_m40C    8.492190   8.488619 +0.003571    0.051308   0.051308 +0.000000
   timing model at the ports: PASS, in build/handoff/bsc_top_ports.txt
   result: PASS

CI (``.ci/run``) on a clean clone of the same commit with an empty home
folder passed at the same time: 13 passed, 0 failed, in 672 s.

What stays open is listed in the README under "Release 1.0".
