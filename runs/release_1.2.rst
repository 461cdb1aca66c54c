Release 1.2 sign-off run
========================

Release 1.2 is commit ``3c01530``. ``make signoff THREADS=8`` was run on a
fresh clone of that commit with an empty build folder under ``/var/cache``.
It started at 20:17 UTC and ended at 21:29 UTC (72 minutes), and passed:

.. code-block:: text

   SIGNOFF PASS bsc_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   20 passed, 0 failed

The lock comparison was not applicable, because the clone had no lock
beside it. The steps now include the fill check of each level, flat timing
on the sign-off runs' extraction without fill, and ``make tile-under-top``.
The fill of each level is in its final database and GDS, the flow's final
SPEFs take it as grounded metal, and the hand-off views are written and
checked on them.

The first clean run, of commit ``a8185f3``, failed one step of 20: the
top's sign-off run failed its ``record`` check, because ``runs/signoff.csv``
held the figures of a development build whose placement had been made on
the unfilled tile views (``excepted_endpoints: 2462, recorded as 2454``).
Every other check of both sign-off runs and every step of the project's own
passed. The placement stage now stamps the views that it reads, the top's
figures were recorded from that clean build, and the release is the commit
that holds them. Its build equals the first clean build: every database of both levels, the
fill lists, the final DEF, netlist and GDS are byte-identical, the final
SPEFs differ in their date alone, and the hand-off read-back and the flat
timing summaries are the same.

.. list-table:: Step times, 8 threads (a CI run shared the machine for its first 9 minutes)
   :header-rows: 1

   * - step
     - tile (s)
     - top (s)
   * - level build, with its fill stages
     - 256
     - 2,745
   * - fill check
     - 4
     - 17
   * - sign-off run
     - 91
     - 685
   * - project's own checks
     - 13
     - 186 (both levels' flat timing, skew and the tile under the top included)
   * - hand-off views and their checks
     - 83
     - 248

The top's hand-off read-back, the last step, in the functional mode:

.. code-block:: text

   mode   corner           side      filled   unfilled   sign-off      diff
   func   slow_1p08V_125C  setup   0.004066   0.083941   0.083941 +0.000000
   func   slow_1p08V_125C  hold    0.047988   0.061916   0.061916 +0.000000
   func   typ_1p20V_25C    setup   1.280098   1.369823   1.369822 +0.000001
   func   typ_1p20V_25C    hold    0.043623   0.053012   0.053012 +0.000000
   func   fast_1p32V_m40C  setup   1.699360   1.750164   1.750164 +0.000000
   func   fast_1p32V_m40C  hold    0.044206   0.026988   0.026988 +0.000000
   result: PASS

.. list-table:: Release 1.1 without the fill against release 1.2 with the fill grounded (ns)
   :header-rows: 1

   * - figure
     - corner
     - 1.1, no fill
     - 1.2, fill grounded
     - 1.2, no fill (sign-off run)
   * - setup, worst
     - slow
     - +0.212
     - +0.004
     - +0.084
   * - 
     - typ
     - +1.411
     - +1.280
     - +1.370
   * - 
     - fast
     - +1.753
     - +1.699
     - +1.750
   * - hold, worst
     - slow
     - +0.090
     - +0.048
     - +0.062
   * - 
     - typ
     - +0.054
     - +0.044
     - +0.053
   * - 
     - fast
     - +0.038
     - +0.044
     - +0.027
   * - stall to the top's own clock gates, setup
     - slow
     - +0.323
     - +0.078
     - +0.110
   * - 
     - fast
     - +4.789
     - +4.558
     - +4.567
   * - epoch broadcast, setup
     - slow
     - +3.89
     - +3.803
     - +3.873
   * - epoch broadcast, hold
     - fast
     - +0.23
     - +0.261
     - +0.208
   * - register spread
     - slow
     - 0.505
     - 0.500
     - 
   * - 
     - fast
     - 0.217
     - 0.214
     - 
   * - SRAM lead on the register mean
     - slow
     - 0.912 to 1.020
     - 0.930 to 1.056
     - 

Sources: setup and hold from the hand-off read-back
(``build/handoff/bsc_top_timing.txt``, filled and unfilled columns), stall
and broadcast from ``make flat-timing`` and ``make flat-timing-unfilled``,
spread and SRAM lead from ``make clock-skew`` on the filled parasitics. The
1.1 column is that release's run record and README. The flat checks run at
the slow and fast corners only, so the stall, broadcast, spread and lead
have no typical figure.

CI (``.ci/run``) on a clean clone with an empty home folder passed: 13 passed, 0 failed, in 519 s, on commit ``3c01530``.

What stays open is listed in the README under "Releases".
