Release 1.3 sign-off run
========================

Release 1.3 is commit ``a09d877``. ``make signoff THREADS=8`` was run on a
fresh clone of that commit with an empty build folder under ``/var/cache``.
It started at 02:41 UTC and ended at 03:44 UTC (63 minutes), and passed:

.. code-block:: text

   SIGNOFF PASS bsc_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   22 passed, 0 failed

The lock comparison was not applicable, because the clone had no lock
beside it. Release 1.3 builds both clock trees from the budget of the
specification's section "Clock plan" (run record "Clock trees from a
latency budget"), repairs the top's setup on global routes to +0.3 ns, and
adds the clock network's power (``make clock-power``) and a picture of the
clock nets (``make clock-picture``) to the steps. The testbench, the RTL,
the outlines and the locked limits are those of release 1.2.

Its build equals the development build of the same flow (build 4c of run
record "Clock trees from a latency budget"): the final databases, netlists
and GDS of both levels are byte-identical, and so are the hand-off
read-back, the flat timing and skew summaries, the tile under the top's
metal and the clock power figures. CI (``.ci/run``) on a clean clone of
``a09d877`` with an empty home folder gave 13 passed, 0 failed in 435 s.

.. list-table:: Step times, 8 threads (a CI run shared the machine for 7 minutes of the top's build)
   :header-rows: 1

   * - step
     - tile (s)
     - top (s)
   * - level build, with its fill stages
     - 189
     - 2,161
   * - fill check
     - 5
     - 33
   * - sign-off run
     - 111
     - 750
   * - project's own checks
     - 12
     - 193 (both levels' flat timing, skew, clock power and picture and the tile under the top included)
   * - hand-off views and their checks
     - 86
     - 250

The top's hand-off read-back, the last step, in the functional mode:

.. code-block:: text

   mode   corner           side      filled   unfilled   sign-off      diff
   func   slow_1p08V_125C  setup   0.394221   0.487767   0.487767 +0.000000
   func   slow_1p08V_125C  hold    0.210099   0.209011   0.209012 -0.000001
   func   typ_1p20V_25C    setup   1.298431   1.390096   1.390096 +0.000000
   func   typ_1p20V_25C    hold    0.112251   0.108874   0.108875 -0.000001
   func   fast_1p32V_m40C  setup   1.718640   1.768788   1.768787 +0.000001
   func   fast_1p32V_m40C  hold    0.055950   0.055998   0.055998 +0.000000

Release 1.2 against release 1.3
-------------------------------

Each figure is from the release builds: release 1.2's sign-off run of
``3c01530`` and this run. "Filled" is the flow's extraction with the fill
grounded, read back on the hand-off files; "sign-off" is the sign-off run's
own extraction without the fill. Flat figures time both levels' netlists in
one session on the filled parasitics, and the skew check likewise. The
typical corner's spread comes from a run of the skew check's script at that
corner, as the integration guide records; the flat checks run at the slow
and fast corners only.

.. list-table:: Timing (ns)
   :header-rows: 1

   * - figure
     - slow 1.2
     - slow 1.3
     - typ 1.2
     - typ 1.3
     - fast 1.2
     - fast 1.3
   * - top setup, filled
     - +0.004
     - +0.394
     - +1.280
     - +1.298
     - +1.699
     - +1.719
   * - top setup, sign-off
     - +0.084
     - +0.488
     - +1.370
     - +1.390
     - +1.750
     - +1.769
   * - top hold, filled
     - +0.048
     - +0.210
     - +0.044
     - +0.112
     - +0.044
     - +0.056
   * - top hold, sign-off
     - +0.062
     - +0.209
     - +0.053
     - +0.109
     - +0.027
     - +0.056
   * - tile setup, filled
     - +0.558
     - +0.578
     - +1.715
     - +1.741
     - +1.824
     - +1.833
   * - tile setup, sign-off
     - +0.750
     - +0.757
     - +1.726
     - +1.744
     - +1.826
     - +1.835
   * - tile hold, filled
     - +0.261
     - +0.339
     - +0.137
     - +0.172
     - +0.068
     - +0.087
   * - tile hold, sign-off
     - +0.253
     - +0.285
     - +0.134
     - +0.144
     - +0.067
     - +0.075
   * - every clock gate enable, setup (flat)
     - +0.004
     - +0.405
     -
     -
     - +4.558
     - +4.706
   * - stall, every endpoint, setup and hold (flat)
     - +0.078, +0.552
     - +0.540, +0.911
     -
     -
     - +4.558, +0.186
     - +4.706, +0.334
   * - epoch broadcast, worst tile, setup and hold (flat)
     - +3.803, +0.910
     - +4.209, +0.867
     -
     -
     - +6.015, +0.261
     - +6.147, +0.295
   * - register spread of both levels (limit 0.6)
     - 0.500
     - 0.372
     - 0.349
     - 0.218
     - 0.214
     - 0.135
   * - SRAM clock leads (0.85 to 1.15 at the slow corner)
     - 0.930 to 1.056
     - 0.976 to 1.059
     -
     -
     - 0.406 to 0.513
     - 0.367 to 0.430
   * - tile insertion, mean (tile's sign-off run)
     - 1.649
     - 0.937
     - 1.033
     - 0.589
     - 0.696
     - 0.387
   * - top's own registers, mean (top's sign-off run)
     - 2.700
     - 2.002
     - 1.699
     - 1.258
     - 1.142
     - 0.838

The typical spread of release 1.2 was measured on a build of ``90d38ba``,
the last one on which it was run.

.. list-table:: Clock trees and power
   :header-rows: 1

   * - figure
     - tile 1.2
     - tile 1.3
     - top 1.2
     - top 1.3
   * - clock network cells of ``clk``
     - 225
     - 73
     - 3,401
     - 962
   * - of which delay cells
     - 0
     - 11
     - 2,190
     - 499
   * - delay cells at the tree stage
     -
     - 11
     - 1,967
     - 488
   * - clock network power (mW)
     - 2.314
     - 0.936
     - 10.631
     - 4.518
   * - total power (mW), the top with its tiles and SRAMs
     - 4.358
     - 2.974
     - 34.877
     - 23.203

Clock cells are counted by walking each level's final database from its
``clk`` port through every buffer, delay cell and clock gate; the tree
stage's count is that of the top's ``cts.log``. Clock power is read by
``make clock-power`` from each sign-off run's own power inputs (typical
corner, workload activity).

Aims
----

.. list-table::
   :header-rows: 1

   * - aim
     - figure
     - outcome
   * - tile insertion at most 1.0 ns (slow)
     - 0.937 ns (sign-off), 0.952 ns with the fill
     - met
   * - tile clock buffers at most half of 195
     - 57 buffers and 11 delay cells, beside its 5 gates
     - met
   * - top register mean at most 2.1 ns (slow)
     - 2.002 ns (sign-off), 2.022 ns at the tree stage, 2.063 ns for both
       levels with the fill
     - met
   * - top delay cells at most a quarter of 1,967
     - 488 at the tree stage, 499 in the final clock network
     - met at the tree stage, as counted at release 1.2; the final count
       includes the later tuning
   * - SRAM leads 0.85 to 1.15 ns, register spread within 0.6 ns at every
       corner, with the fill
     - 0.976 to 1.059 ns; 0.372, 0.218 and 0.135 ns
     - met
   * - top setup with the fill at least +0.10 ns (slow)
     - +0.394 ns
     - met
   * - hold without the fill, and on the tile's port paths under the top's
       metal, above release 1.2's margin
     - top +0.056 ns against +0.027 ns; tile +0.075 ns against +0.067 ns;
       tile's port hold under the top's metal -0.0008 ns against its bound
       of 0.0087 ns (1.2: -0.0059 ns against 0.0068 ns)
     - met
   * - clock power a quarter lower at each level
     - tile -60%, top -58%
     - met
