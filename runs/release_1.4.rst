Release 1.4 sign-off run
========================

Release 1.4 is commit ``89345da``. ``make signoff THREADS=8`` was run on a
fresh clone of that commit with an empty build folder under ``/var/cache``.
It started at 13:24 UTC and ended at 14:32 UTC (68 minutes), and passed:

.. code-block:: text

   SIGNOFF PASS bsc_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS bsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   23 passed, 0 failed

The lock comparison was not applicable, because the clone had no lock
beside it. Release 1.4 carries the RTL repairs R3-1 to R3-7 of the design
review, the reset skew simulation (``make reset-skew``, a step of ``make
signoff`` and of CI) and the bench runs ``beam_status`` and
``event_order``. The flow, the constraints, the outlines and the locked
limits are those of release 1.3. The tile's RTL did not change, and its
build is byte-identical to release 1.3's; the top was laid out again by the
same flow.

The release build equals the development build of ``8681746``, the first
commit with the repaired RTL, which differs from ``89345da`` in the RTL
only by how two entries of the handover controller are written (the
synthesized netlists are byte-identical): the final databases, netlists and
GDS of both levels are byte-identical, and so are the hand-off read-back,
the flat timing and skew summaries, the tile under the top's metal and the
clock power figures. That development build failed its sign-off runs on
the tile's mutation check (12 of 20 control mutants caught) and on the
recorded figures, before the bench answered the tile's surviving mutants
and the figures were recorded again from it. CI (``.ci/run``) on a clean
clone of ``89345da`` with an empty home folder gave 14 passed, 0 failed in
629 s, the reset skew simulation included.

The build machine was replaced before this release. ``make signoff
THREADS=8`` of ``d72edf7`` (release 1.3's design with later documents) on
the new machine passed with 22 passed, 0 failed, and gave release 1.3's
figures: the recorded sign-off figures of both levels, the top's flat
setup of +0.394 ns and hold of +0.210 and +0.056 ns with the fill. The
comparisons below are therefore between builds of one flow on one set of
tools.

Defects and their tests
-----------------------

Each test was run on the RTL of release 1.3 (``a09d877``) and on the
repaired RTL. The bench runs were merged into two runs to keep the bench at
12 runs or fewer; the errors below are those of the merged runs.

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - on the RTL of ``a09d877``
     - repaired
   * - R3-1, a fabric reset alone performs the last access again
     - ``make reset-skew``, scenario ``fabric``
     - ``ERROR fabric 0.2 ns, ack_toggle late: search number is 2 after
       one ARM write, the write was performed again`` (and with
       ``req_seen`` late)
     - pass
   * - R3-2, a core reset alone ends a waiting read OKAY with another
       access's data
     - ``make reset-skew``, scenario ``core``
     - ``ERROR core 0.5 ns, core_rst_n 1.0 ns late: STATUS read waiting at
       the core reset ended OKAY with hrdata 42534301, expected ERROR``
     - pass
   * - R3-3, a core reset moves SRAM inputs between clock edges
     - ``make reset-skew``, scenarios ``elem``, ``beam`` and ``pass``
     - ``ERROR element table write, rst_n 1.0 ns before edge 33:
       u_elem1.men, u_elem1.wen, ... changed as rst_n fell``; 24 of 35,
       25 of 36 and 278 of 362 trials fail
     - pass, no SRAM input changes between edges
   * - R3-4, a host beam SRAM access never completes under frequent strobes
     - bench run ``beam_status``
     - ``ERROR 0x62fc: no response after 38 hclk cycles`` (answered after
       279), and the same for five more accesses
     - pass
   * - R3-5, same-cycle events out of order
     - bench run ``event_order``
     - ``ERROR read 0x0008: 00340395, expected 00340491`` (the step one
       behind); ``ERROR swap committed at offset 12: ARM ignored, expected
       ARM taken``
     - pass
   * - R3-6, 16 ARMs wrap the search number
     - bench run ``event_order``
     - ``ERROR read 0x0008: 00100422, expected 00100012`` (``HOLD`` at step
       4)
     - pass
   * - R3-7, ``STATUS`` ready and idle after a strobe
     - bench run ``beam_status``
     - ``ERROR read 0x0008 taken in the clk cycle after the strobe was
       processed at offset 40: 00b50013, expected 00000005 under mask
       00000007 (epoch ready 1, engine busy 0)``
     - pass

The repairs changed which mutants the bench catches. With ``stall`` set by
a core reset only at its third ``clk`` edge, the tile's pipeline flushes
zeros for two cycles, and four lost resets of its valid bits survived until
``reset_core`` gained a reset in mid-pass with a ready low. A new request
taken outside ``IDLE`` survived until ``reset_fabric`` gained a fabric reset
during a waiting beam SRAM read. The mutation check passes at both levels
for the default draw and seeds 1 to 5; the survivors are listed in the
verification plan, section "Mutation check".

Release 1.3 against release 1.4
-------------------------------

The tile's figures did not change. The top's, from the release builds
(release 1.3's sign-off run of ``a09d877`` and this run), with "filled" the
flow's extraction with the fill grounded and "sign-off" the sign-off run's
own extraction without it:

.. list-table:: Timing (ns)
   :header-rows: 1

   * - figure
     - slow 1.3
     - slow 1.4
     - typ 1.3
     - typ 1.4
     - fast 1.3
     - fast 1.4
   * - top setup, filled
     - +0.394
     - +0.126
     - +1.298
     - +1.220
     - +1.719
     - +1.664
   * - top setup, sign-off
     - +0.488
     - +0.174
     - +1.390
     - +1.284
     - +1.769
     - +1.700
   * - top hold, filled
     - +0.210
     - +0.193
     - +0.112
     - +0.105
     - +0.056
     - +0.045
   * - top hold, sign-off
     - +0.209
     - +0.175
     - +0.109
     - +0.104
     - +0.056
     - +0.041
   * - every clock gate enable, setup (flat)
     - +0.405
     - +0.691
     -
     -
     - +4.706
     - +4.900
   * - stall, every endpoint, setup and hold (flat)
     - +0.540, +0.911
     - +0.553, +0.421
     -
     -
     - +4.706, +0.334
     - +4.782, +0.133
   * - epoch broadcast, worst tile, setup and hold (flat)
     - +4.209, +0.867
     - +4.060, +1.443
     -
     -
     - +6.147, +0.295
     - +6.101, +0.457
   * - register spread of both levels (limit 0.6)
     - 0.372
     - 0.319
     -
     -
     - 0.135
     - 0.140
   * - SRAM clock leads (0.85 to 1.15 at the slow corner)
     - 0.976 to 1.059
     - 0.986 to 1.049
     -
     -
     - 0.367 to 0.430
     - 0.354 to 0.430
   * - top's own registers, mean (top's sign-off run)
     - 2.002
     - 2.039
     - 1.258
     - 1.280
     - 0.838
     - 0.851

The worst setup path is the host read path from ``u_core_regs.read_select``
into ``u_core_regs.ack_rdata`` (``STATUS`` bit 8), as at release 1.3. The
global-route sessions repaired setup to +0.291, +0.295 and +0.296 ns, and
the routed wires with the fill took the path to +0.126 ns, because the
repair after routing only sizes cells. The typical corner's register spread
was not measured.

.. list-table:: Clock tree, cells and power of the top
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - flip-flops (``hclk``, ``clk``)
     - 91, 2,175
     - 91, 2,138
   * - synthesized cells
     - 8,050
     - 7,918
   * - placed cells without fill
     - 14,743
     - 14,704
   * - delay cells at the tree stage
     - 488
     - 532
   * - clock network cells of ``clk``
     - 962
     - 1,045
   * - clock network power (mW)
     - 4.518
     - 4.804
   * - total power (mW), with the tiles and SRAMs
     - 23.203
     - 23.241
   * - static IR drop
     - 0.13%
     - 0.14%

The top has 37 fewer flip-flops: the history entries, the snapshot and the
last entry sent no longer carry the search number (40), and ``u_sync_reset``
and ``ack_due`` are new (3). The tree took 21 more delay cells at its clock gates (121
against 100).

Step times
----------

.. list-table:: Step times, 8 threads (a CI run shared the machine for the first 10 minutes)
   :header-rows: 1

   * - step
     - tile (s)
     - top (s)
   * - level build, with its fill stages
     - 265
     - 2,268
   * - fill check
     - 7
     - 23
   * - sign-off run
     - 140
     - 752
   * - project's own checks
     - 16
     - 227 (both levels' flat timing, skew, clock power and picture, the
       reset checks and the tile under the top included)
   * - hand-off views and their checks
     - 114
     - 281

The top's hand-off read-back, the last step, in the functional mode:

.. code-block:: text

   mode   corner           side      filled   unfilled   sign-off      diff
   func   slow_1p08V_125C  setup   0.125914   0.173843   0.173843 +0.000000
   func   slow_1p08V_125C  hold    0.192524   0.175077   0.175077 +0.000000
   func   typ_1p20V_25C    setup   1.220239   1.283502   1.283502 +0.000000
   func   typ_1p20V_25C    hold    0.105109   0.104089   0.104088 +0.000001
   func   fast_1p32V_m40C  setup   1.664002   1.700155   1.700155 +0.000000
   func   fast_1p32V_m40C  hold    0.045104   0.041479   0.041479 +0.000000

The layout picture of the release top is ``runs/bsc_top_release_1.4.png``
and the picture of its clock nets ``runs/bsc_top_clock_1.4.png``.
