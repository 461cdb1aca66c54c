Release 1.1 sign-off run
========================

Release 1.1 is commit ``8b04811``. ``make signoff THREADS=8`` was run on a
fresh clone of that commit with an empty build folder under ``/var/cache``.
It started at 14:32 UTC and ended at 15:19 UTC (47 minutes), and passed:

.. code-block:: text

   SIGNOFF PASS bsc_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   18 passed, 0 failed

The lock comparison was not applicable, because the clone had no lock
beside it. Both sign-off runs compared their figures with
``runs/signoff.csv`` (record 19 of 19) and passed the outline goals. The
steps now include the fill of each level ahead of its sign-off run, and the
stage check of both final databases.

The tile's database and filled GDS, and every database of the top from
global route to ``final.odb``, ``final.def`` and ``final_filled.gds``, are
byte-identical to the build of run record "Tile views of each corner at the
top" whose sign-off recorded those figures. The unfilled ``final.gds``
differs from it in its header alone. The flat timing and clock skew
summaries are the same, so the README's table holds for the release as it
stands. The global-route sessions ended at -0.010, +0.005 and +0.005 ns
after repair, and session 3 was taken.

.. list-table:: Step times, 8 threads (a CI run and checks of the development build shared the machine for its first 15 minutes)
   :header-rows: 1

   * - step
     - tile (s)
     - top (s)
   * - level build
     - 227
     - 1,375 (detailed route 896)
   * - fill
     - 8
     - 129
   * - sign-off run
     - 93
     - 658
   * - project's own checks
     - 15
     - 127 (both levels' flat timing and skew included)
   * - hand-off views and their checks
     - 51
     - 132

The top's hand-off read-back, the last step:

.. code-block:: text

   func   slow_1p08V_125C    0.211743   0.211743 +0.000000    0.089627   0.089627 +0.000000
   func   typ_1p20V_25C      1.411424   1.411423 +0.000001    0.054201   0.054201 +0.000000
   func   fast_1p32V_m40C    1.753263   1.753263 +0.000000    0.038488   0.038488 +0.000000
   shift  slow_1p08V_125C    6.267991   6.267991 +0.000000    0.089597   0.089597 +0.000000
   shift  typ_1p20V_25C      7.743481   7.743481 +0.000000    0.054164   0.054164 +0.000000
   shift  fast_1p32V_m40C    8.558003   8.558002 +0.000001    0.038514   0.038514 +0.000000
   timing model at the ports: PASS, in build/handoff/bsc_top_ports.txt
   result: PASS

CI (``.ci/run``) on a clean clone of the same commit with an empty home
folder passed beside it: 13 passed, 0 failed, in 508 s.

What stays open is listed in the README under "Releases".
